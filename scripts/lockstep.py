#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

BENCH = ["tb/ppe_tb_pkg.sv", "tb/checks/lockstep_tb.sv"]
ICG_MODEL = "tests/unit/ICGx1_ASAP7_75t_R.sv"


class Fault(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if status != 0:
        tail = open(log).read().splitlines()[-10:]
        raise Fault(f"{command[0]} exited with {status} ({log}):\n" + "\n".join(tail))


# The reference is the RTL of another commit with every ppe name changed to reference, so that
# both copies elaborate side by side.
def reference_copy(commit, folder):
    os.makedirs(folder, exist_ok=True)
    shown = subprocess.run(["git", "show", f"{commit}:design.json"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise Fault(f"git show {commit}:design.json failed: {shown.stderr.strip()}")
    paths = []
    for path in json.loads(shown.stdout)["files"]:
        text = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True, check=True).stdout
        text = re.sub(r"\bppe(_\w+)?\b", lambda match: "reference" + (match.group(1) or ""), text)
        target = os.path.join(folder, os.path.basename(path).replace("ppe", "reference", 1))
        with open(target, "w") as handle:
            handle.write(text)
        paths.append(target)
    return paths


def design_copy(files, folder, patch):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    for path in files:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(folder, path))
    if patch:
        run(["patch", "-p1", "--forward", "-i", os.path.abspath(patch)], f"{folder}.patch.log", cwd=folder)
    return [os.path.join(folder, path) for path in files]


def simulate(binary, work, cycles, seed):
    log = f"{work}/seed_{seed}.log"
    subprocess.call([binary, f"+cycles={cycles}", f"+seed={seed}"], stdout=open(log, "w"), stderr=subprocess.STDOUT)
    text = open(log).read()
    summary = re.search(r"^LOCKSTEP cycles=(\d+) in=(\d+) out=(\d+) core_resets=(\d+) fabric_resets=(\d+) "
                        r"configurations=(\d+)$", text, re.M)
    verdict = re.findall(r"^LOCKSTEP (PASS|FAIL)$", text, re.M)
    faults = re.findall(r"^(FAIL .*|%Error.*|%Fatal.*)$", text, re.M)
    return seed, summary.groups() if summary else None, verdict, faults, log


def main():
    parser = argparse.ArgumentParser(description="Runs the engine's RTL against the RTL of a reference commit "
                                                 "under the same random stimulus and compares every output.")
    parser.add_argument("--reference", required=True, help="commit of the reference RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=1000000, help="core cycles of each seed")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--patch", help="applied to a copy of the design's RTL before the comparison")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        design = json.load(open("design.json"))
        reference = reference_copy(args.reference, f"{args.work}/reference")
        files = design_copy(design["files"], f"{args.work}/design", args.patch)
        models = [f"models/{name}.v" for name in design["macros"]]
        sources = files[:1] + [os.path.abspath(path) for path in reference[:1] + [ICG_MODEL] + models] \
            + files[1:] + [os.path.abspath(path) for path in reference[1:] + BENCH]
        run(["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
             "1ns/1ps", "-j", str(args.jobs), "--top-module", "ppe_lockstep_tb", "-Mdir", f"{args.work}/sim",
             "-o", "lockstep_sim"] + [os.path.abspath(path) for path in sources], f"{args.work}/build.log")
        binary = f"{args.work}/sim/lockstep_sim"
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda seed: simulate(binary, args.work, args.cycles, seed), args.seeds))
    except (Fault, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL lockstep could not run: {error}")
        return 1

    total = 0
    failed = False
    for seed, summary, verdict, faults, log in results:
        if summary is None or verdict != ["PASS"] or faults:
            failed = True
            print(f"FAIL seed {seed}: " + (faults[0] if faults else "no LOCKSTEP PASS") + f" ({log})")
            for line in faults[1:3]:
                print(f"  {line}")
            continue
        cycles, received, sent, core_resets, fabric_resets, configurations = map(int, summary)
        total += cycles
        print(f"seed {seed}: {cycles} cycles, {received} headers in, {sent} out, {core_resets} core and "
              f"{fabric_resets} fabric resets, {configurations} configurations")
    print(f"lockstep against {args.reference}: {total} cycles compared, " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
