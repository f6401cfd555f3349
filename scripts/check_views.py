#!/usr/bin/env python3
import os
import re
import sys

# What each kind of view must hold besides bytes
CONTENT = {
    ".v": r"^module \w+",
    ".lef": r"^MACRO \w+",
    ".lib": r"^\s*cell\s*\(",
    ".spef": r"^\*D_NET ",
    ".sdc": r"^create_clock ",
    ".tsv": r"^[^#\s]",
}


def main():
    failures = []
    for path in sys.argv[1:]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path}: missing or empty")
            continue
        pattern = re.compile(CONTENT[os.path.splitext(path)[1]], re.MULTILINE)
        with open(path, errors="replace") as handle:
            if not pattern.search(handle.read()):
                failures.append(f"{path}: no line matches {pattern.pattern}")
                continue
        print(f"{path}: {os.path.getsize(path)} bytes")
    if len(sys.argv) < 2:
        failures.append("no views named")
    for message in failures:
        print(f"FAIL {message}")
    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
