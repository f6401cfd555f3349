#!/usr/bin/env python3
"""Draw where the spare groups stand: the core, the macros with their halos, and each spare cell coloured by
its group's kind in the place stage's table. Writes an SVG; make doc-spare-image turns it into the PNG of
the documents."""
import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database API lives inside OpenROAD's own interpreter.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

COLOURS = {"grid": "#1f5fbf", "gap": "#2a9d3a", "control": "#d0451b", "ring": "#8e3bb5"}
SCALE = 4.0  # pixels per um


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--table", required=True)
    parser.add_argument("--halo", type=float, required=True, help="macro halo (um)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kinds = {}
    with open(arguments.table) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            group, _, _, kind = line.rstrip("\n").split("\t")
            kinds[group.lstrip("g")] = kind
    if not kinds:
        sys.exit(f"spare_map: {arguments.table} lists no group")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / dbu
    height = die.dy() / dbu

    def rect(box_um, fill, stroke="none", opacity=1.0):
        x0, y0, x1, y1 = box_um
        return (f'<rect x="{x0 * SCALE:.1f}" y="{(height - y1) * SCALE:.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                f'height="{(y1 - y0) * SCALE:.1f}" fill="{fill}" stroke="{stroke}" fill-opacity="{opacity}"/>')

    def um(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    shapes = [rect((0, 0, width, height), "#ffffff", "#000000"), rect(um(core), "#f2f2f2", "#808080")]
    counts = {kind: 0 for kind in COLOURS}
    spares = 0
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = um(inst.getBBox())
            halo = arguments.halo
            shapes.append(rect((x0 - halo, y0 - halo, x1 + halo, y1 + halo), "#d9d9d9"))
            shapes.append(rect((x0, y0, x1, y1), "#a6a6a6", "#595959"))
        elif name.startswith("spare_g"):
            group = name[len("spare_g"):].split("_")[0]
            kind = kinds.get(group)
            if kind is None:
                sys.exit(f"spare_map: {name} belongs to no group of {arguments.table}")
            x0, y0, x1, y1 = um(inst.getBBox())
            # Each cell is drawn at least 1 um wide, so that a group shows at this scale.
            grow = max(0.0, (1.0 - (x1 - x0)) / 2)
            shapes.append(rect((x0 - grow, y0 - 0.3, x1 + grow, y1 + 0.3), COLOURS[kind]))
            spares += 1
            if name.endswith("_tielo"):
                counts[kind] += 1
    if not spares:
        sys.exit(f"spare_map: no spare cell in {arguments.odb}")

    legend = []
    for index, (kind, colour) in enumerate(COLOURS.items()):
        y = 14 + 16 * index
        legend.append(f'<rect x="{width * SCALE + 10}" y="{y - 10}" width="12" height="12" fill="{colour}"/>')
        legend.append(f'<text x="{width * SCALE + 28}" y="{y}" font-size="12" font-family="DejaVu Sans">'
                      f'{kind}: {counts[kind]} groups</text>')
    legend.append(f'<text x="{width * SCALE + 10}" y="{18 + 16 * len(COLOURS)}" font-size="12" '
                  f'font-family="DejaVu Sans">{spares} spare cells</text>')
    with open(arguments.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE + 170:.0f}" '
                     f'height="{height * SCALE:.0f}">\n')
        handle.write("\n".join(shapes + legend) + "\n</svg>\n")
    print(f"spare_map: {spares} spare cells in {sum(counts.values())} groups, written to {arguments.out}")


if __name__ == "__main__":
    main()
