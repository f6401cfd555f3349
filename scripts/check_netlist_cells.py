#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)^\s*\}', re.M | re.S)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*)\)\s*$", re.S)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


def read_text(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no file {path}")
    return gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()


# LIBRARIES
def liberty_cells(paths):
    """{cell: set of output pins} of every Liberty file."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        if not starts:
            raise ValueError(f"{path} describes no cell")
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            outputs = set()
            for pin, body in PIN.findall(text[start:end]):
                if re.search(r"direction\s*:\s*\"?output", body):
                    outputs.add(pin)
            cells[name] = outputs
    return cells


def physical_masters(paths):
    found = set()
    for path in paths:
        for name, body in MACRO.findall(read_text(path)):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if kind and " ".join(kind.group(1).split()) in PHYSICAL_CLASSES:
                found.add(name)
    return found


# NETLIST
def netlist_cells(path):
    """{cell: [(instance, connected)]} of a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path} holds no module")
    cells = collections.defaultdict(list)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read the statement {statement[:80]!r}")
        cells[match.group(1)].append((match.group(2), bool(match.group(3).strip())))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Check that every cell of a netlist is in the kit's Liberty "
                                                 "or the macro list, or is a physical-only cell of the kit.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's and the macros' Liberty files")
    parser.add_argument("--physical-lef", nargs="*", default=[],
                        help="LEFs whose spacer, tap and end-cap cells may stand unconnected")
    arguments = parser.parse_args()

    failures = []
    try:
        known = liberty_cells(arguments.liberty)
        physical = physical_masters(arguments.physical_lef)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}\ncheck_netlist_cells: FAIL (the libraries cannot be read)")
    if arguments.physical_lef and not physical:
        failures.append("the LEFs given name no physical-only cell")

    for path in arguments.netlists:
        try:
            cells = netlist_cells(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if not cells:
            failures.append(f"{path} instantiates no cell")
            continue
        counts = collections.Counter()
        for cell, instances in sorted(cells.items()):
            if cell in known:
                counts["Liberty"] += len(instances)
            elif cell in physical:
                connected = [name for name, wired in instances if wired]
                if connected:
                    failures.append(f"{path}: physical-only {cell} is connected at {connected[0]}")
                counts["physical-only"] += len(instances)
            else:
                failures.append(f"{path}: {cell} ({len(instances)} instances, first {instances[0][0]}) is in "
                                f"no Liberty file given")
        print(f"{path}: {len(cells)} cell types, " + ", ".join(f"{count} instances {kind}"
                                                                 for kind, count in sorted(counts.items())))
    for message in failures:
        print(f"FAIL {message}")
    print(f"check_netlist_cells: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, "
          f"{len(known)} Liberty cells, {len(physical)} physical-only cells)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
