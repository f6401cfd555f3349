#!/usr/bin/env python3

import argparse
import pathlib
import re
import subprocess
import sys
import time

TIME_LIMIT = 300


def override(text, name, value):
    pattern = re.compile(rf"^(\s+{name}:\s*)[^;]+;", re.MULTILINE)
    text, count = pattern.subn(rf"\g<1>{value};", text, count=1)
    if count != 1:
        raise SystemExit(f"model: constant {name} not found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int,
                        help="default 4 for a run that should pass, and 1 for one that should fail, "
                             "so that its trace is the same every time")
    parser.add_argument("name")
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("expect", help="pass, or fail:TEXT where TEXT must appear in the error")
    parser.add_argument("constants", nargs="*", help="NAME=VALUE")
    args = parser.parse_args()

    expected = args.expect.split(":", 1)
    threads = args.threads or (4 if expected[0] == "pass" else 1)
    build = args.build
    build.mkdir(parents=True, exist_ok=True)
    source = args.model.read_text()
    for item in args.constants:
        name, value = item.split("=", 1)
        source = override(source, name, value)

    model = build / f"{args.name}.m"
    model.write_text(source)
    verifier_source = build / f"{args.name}.c"
    verifier = build / args.name
    log = build / f"{args.name}.log"

    # GENERATE AND COMPILE
    steps = [
        ["rumur", "--threads", str(threads), "--deadlock-detection", "stuck",
         "--colour", "off", str(model), "--output", str(verifier_source)],
        ["cc", "-std=c11", "-O2", "-mcx16", str(verifier_source), "-o", str(verifier), "-lpthread"],
    ]
    for step in steps:
        result = subprocess.run(step, capture_output=True, text=True)
        if result.returncode != 0:
            log.write_text(result.stdout + result.stderr)
            print(f"MODEL ERROR {args.name}: {step[0]} failed, see {log}")
            return 1

    # CHECK
    start = time.monotonic()
    try:
        with log.open("w") as output:
            result = subprocess.run([str(verifier)], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
    seconds = time.monotonic() - start
    text = log.read_text()

    states = re.search(r"^\s*(\d+) states, (\d+) rules fired", text, re.MULTILINE)
    state_count = states.group(1) if states else "?"
    error = (re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", text)
             or re.search(r"^\s*(liveness property .+ violated)", text, re.MULTILINE))
    message = error.group(1).strip() if error else ""
    uncovered = re.findall(r'cover "([^"]+)" not hit', text)

    if returncode is None:
        outcome = "timeout"
    elif returncode == 0 and "No error found." in text:
        outcome = "pass"
    elif returncode != 0 and re.search(r"\d+ error\(s\) found\.", text):
        outcome = "fail"
    else:
        outcome = "error"

    if expected[0] == "pass":
        good = outcome == "pass"
    else:
        good = outcome == "fail" and len(expected) == 2 and expected[1] in message

    detail = message or (f"not covered: {', '.join(uncovered)}" if uncovered else "")
    verdict = "OK" if good else "MISMATCH"
    print(f"MODEL {verdict} {args.name}: expected {expected[0]}, got {outcome}, "
          f"{state_count} states, {seconds:.0f} s" + (f", {detail}" if detail else ""))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
