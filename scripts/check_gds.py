#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
    import klayout.db as kdb
except ImportError:
    # OpenROAD's own interpreter has both the database API and KLayout's module.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# VIAS IN THE DATABASE
def database_vias(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"check_gds: cannot read {path}")
    block = database.getChip().getBlock()
    vias = collections.Counter()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias[via.getName()] += 1
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.TECH_VIA:
                vias[decoder.getTechVia().getName()] += 1
            elif opcode == odb.dbWireDecoder.VIA:
                vias[decoder.getVia().getName()] += 1
    return block.getName(), vias


def main():
    parser = argparse.ArgumentParser(description="Hold a streamed GDS to the database that it came from: its top "
                                                 "cell, the layout of every cell and every via.")
    parser.add_argument("gds")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    arguments = parser.parse_args()

    design, expected = database_vias(arguments.odb)
    layout = kdb.Layout()
    layout.read(arguments.gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if not check(tops == [design], f"top cells {tops}, expected only {design}"):
        report_and_exit()
    top = layout.cell(design)

    # EMPTY CELLS
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    referenced = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in referenced if cell.is_empty())
    stand_ins = [name for name in empty if allowed and allowed.fullmatch(name)]
    missing = [name for name in empty if name not in stand_ins]
    check(not missing, f"{len(missing)} cells without layout: {' '.join(missing[:8])}")
    print(f"{design}: {len(referenced)} cells referenced, empty by design: {' '.join(stand_ins) or 'none'}")

    # VIAS
    # Each via of the DEF becomes an instance of a cell VIA_<name> in the top cell.
    streamed = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            streamed[name[4:]] += inst.size()
    print(f"vias: {sum(expected.values())} in the database, {sum(streamed.values())} in the GDS")
    check(sum(expected.values()) > 0, "vias: none in the database")
    for name in sorted(set(expected) | set(streamed)):
        check(streamed[name] == expected[name],
              f"via {name}: {expected[name]} in the database, {streamed[name]} in the GDS")
    report_and_exit()


def report_and_exit():
    for message in failures:
        print(f"FAIL {message}")
    print(f"check_gds: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
