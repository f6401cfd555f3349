#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, settings):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    for setting in settings:
        total.update(setting.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when the content of its inputs has changed.")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[], help="NAME=VALUE pairs that the stage depends on")
    parser.add_argument("--log", help="file for the command's output, whose tail is printed on failure")
    if "--" not in sys.argv:
        sys.exit("stamp: give the stage's command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in arguments.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")
    current = digest(arguments.inputs, arguments.settings)
    recorded = open(arguments.stamp).read().strip() if os.path.isfile(arguments.stamp) else ""
    outputs_present = all(os.path.isfile(path) for path in arguments.outputs)
    if current == recorded and outputs_present:
        print(f"{os.path.basename(arguments.stamp)}: inputs unchanged, stage kept")
        return

    if os.path.isfile(arguments.stamp):
        os.remove(arguments.stamp)
    print(f"{os.path.basename(arguments.stamp)}: running {' '.join(command)}", flush=True)
    if arguments.log:
        with open(arguments.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            with open(arguments.log, errors="replace") as log:
                sys.stdout.write("".join(log.readlines()[-40:]))
            print(f"stamp: failed, see {arguments.log}")
    else:
        result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in arguments.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: stage left no {' '.join(missing)}")
    with open(arguments.stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()
