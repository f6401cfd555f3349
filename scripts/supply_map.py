#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    # The database API lives inside OpenROAD's own interpreter.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

SUPPLY_NETS = ("VDD", "VSS")


# DATABASE
def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"supply_map: no database {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"supply_map: cannot read {path}")
    return database.getChip().getBlock()


def supply_wires(block):
    """{(net, layer): [(shape type, x0, y0, x1, y1) in um]} of the special wires, vias left out."""
    dbu = block.getDbUnitsPerMicron()
    wires = collections.defaultdict(list)
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"supply_map: the database has no net {name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                wires[name, box.getTechLayer().getName()].append(
                    (box.getWireShapeType(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not wires:
        sys.exit("supply_map: the supply nets have no special wires")
    return wires


# BUMPS
# Each bump is listed as its feed points on the M9 straps under its pad. Points of one net in one row
# that lie within a pad's width of each other belong to one bump.
def read_feed_points(path):
    if not os.path.isfile(path):
        sys.exit(f"supply_map: no bump list {path}")
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("sources", {})
    points = []
    for net in SUPPLY_NETS:
        if not sources.get(net):
            sys.exit(f"supply_map: {path} has no feed points for {net}")
        for layer, x, y in sources[net]:
            points.append((net, layer, float(x), float(y)))
    return points


def group_bumps(points, pad):
    bumps = []
    for net, layer, x, y in sorted(points, key=lambda point: (point[0], point[3], point[2])):
        last = bumps[-1] if bumps else None
        if last and last["net"] == net and last["y"] == y and x - last["points"][0] <= pad:
            last["points"].append(x)
        else:
            bumps.append({"net": net, "layer": layer, "y": y, "points": [x]})
    return bumps


def strap_under(wires, net, layer, x, y):
    for _, x0, y0, x1, y1 in wires.get((net, layer), []):
        if x0 <= x <= x1 and y0 <= y <= y1:
            return x0, y0, x1, y1
    return None


# GRID
def most_common(values):
    return collections.Counter(values).most_common(1)[0][0] if values else None


def grid_rows(wires, die):
    rows = []
    for (net, layer), shapes in sorted(wires.items(), key=lambda item: (int(item[0][1][1:]), item[0][0])):
        by_kind = collections.defaultdict(list)
        for shape in shapes:
            by_kind[shape[0]].append(shape[1:])
        for kind, boxes in sorted(by_kind.items()):
            horizontal = most_common([x1 - x0 > y1 - y0 for x0, y0, x1, y1 in boxes])
            if horizontal:
                widths = [round(y1 - y0, 4) for x0, y0, x1, y1 in boxes]
                centres = sorted({round((y0 + y1) / 2, 4) for x0, y0, x1, y1 in boxes})
                span = (min(box[0] for box in boxes), max(box[2] for box in boxes))
                origin = die[1]
            else:
                widths = [round(x1 - x0, 4) for x0, y0, x1, y1 in boxes]
                centres = sorted({round((x0 + x1) / 2, 4) for x0, y0, x1, y1 in boxes})
                span = (min(box[1] for box in boxes), max(box[3] for box in boxes))
                origin = die[0]
            steps = [round(later - earlier, 4) for earlier, later in zip(centres, centres[1:])]
            pitch = most_common(steps)
            rows.append({
                "layer": layer, "net": net, "kind": kind.lower(),
                "direction": "horizontal" if horizontal else "vertical",
                "width": most_common(widths), "pitch": pitch, "first": centres[0] - origin,
                "last": centres[-1] - origin, "count": len(centres), "gaps": sum(step != pitch for step in steps),
                "from": span[0], "to": span[1], "shapes": len(boxes),
            })
    return rows


def number(value):
    return "n/a" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Write the bump feed points and the supply grid of a routed "
                                                 "database, read from its special wires.")
    parser.add_argument("odb")
    parser.add_argument("--bumps", required=True, help="feed points written by the floorplan (TOML)")
    parser.add_argument("--pad", type=float, required=True, help="bump pad width (um)")
    parser.add_argument("--bump-table", required=True)
    parser.add_argument("--grid-table", required=True)
    arguments = parser.parse_args()

    block = read_block(arguments.odb)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
    wires = supply_wires(block)

    failures = []
    bumps = group_bumps(read_feed_points(arguments.bumps), arguments.pad)
    with open(arguments.bump_table, "w") as handle:
        handle.write(f"# Bump feed points of {block.getName()}, written by scripts/supply_map.py from "
                     f"{arguments.bumps} and the database's special wires. Coordinates in um from the die's "
                     f"south-west corner.\n")
        handle.write("bump\tnet\tlayer\tx\ty\tstrap_x0\tstrap_x1\tstrap_y0\tstrap_y1\n")
        for index, bump in enumerate(bumps):
            for x in bump["points"]:
                strap = strap_under(wires, bump["net"], bump["layer"], x, bump["y"])
                if strap is None:
                    failures.append(f"{bump['net']} feed point {x} {bump['y']} lies on no {bump['layer']} wire "
                                    f"of its net")
                    continue
                handle.write(f"{index}\t{bump['net']}\t{bump['layer']}\t{x:.3f}\t{bump['y']:.3f}\t"
                             f"{strap[0]:.3f}\t{strap[2]:.3f}\t{strap[1]:.3f}\t{strap[3]:.3f}\n")

    rows = grid_rows(wires, die)
    columns = ("layer", "net", "kind", "direction", "width", "pitch", "first", "last", "count", "gaps", "from",
               "to", "shapes")
    with open(arguments.grid_table, "w") as handle:
        handle.write(f"# Supply grid of {block.getName()}, written by scripts/supply_map.py from the database's "
                     f"special wires. Widths, pitches and centres in um. first and last are the outer wire "
                     f"centres from the die's west edge (vertical) or south edge (horizontal), from and to the "
                     f"span along the wires, gaps the steps that differ from the pitch.\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(number(row[column]) if isinstance(row[column], float) or row[column] is None
                                   else str(row[column]) for column in columns) + "\n")

    per_net = collections.Counter(bump["net"] for bump in bumps)
    print(f"supply_map: {len(bumps)} bumps ({', '.join(f'{per_net[net]} {net}' for net in SUPPLY_NETS)}), "
          f"{sum(len(bump['points']) for bump in bumps)} feed points, {len(rows)} grid rows on "
          f"{len({row['layer'] for row in rows})} layers")
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        os.remove(arguments.bump_table)
        os.remove(arguments.grid_table)
        sys.exit(1)


if __name__ == "__main__":
    main()
