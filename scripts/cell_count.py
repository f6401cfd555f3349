#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def classify(cell, macros):
    if cell in macros:
        return "macro"
    if re.match(r"(S?DFF|SDF|DFFASR|ASYNC_DFF|DHL|DLL)", cell):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a mapped netlist by kind.")
    parser.add_argument("netlist")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram_256x64 fakeregfile_128x64")
    parser.add_argument("--json", help="write the counts here as well")
    arguments = parser.parse_args()

    macros = set(arguments.macros.split())
    cells = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if not cells:
        sys.exit(f"cell_count: no cells in {arguments.netlist}")

    kinds = collections.Counter()
    for cell, count in cells.items():
        kinds[classify(cell, macros)] += count
    standard = sum(count for kind, count in kinds.items() if kind not in ("macro", "physical"))
    counts = {
        "standard_cells": standard,
        "standard_cells_without_buffers": standard - kinds["buffer"],
        **{kind: kinds[kind] for kind in ("flop", "clock_gate", "logic", "buffer", "tie", "macro")},
    }
    for name, value in counts.items():
        print(f"{name:32s} {value}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(counts, handle, indent=2)


if __name__ == "__main__":
    main()
