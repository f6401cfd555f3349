#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import struct
import sys
import zlib

LOAD_SCALE = 1.25  # of full-load power, the specification's IR condition
LIMIT_PCT = 3.0  # of the supply per rail, the specification's limit
WORST_POINTS = 5
BIN_UM = 1.0
PIXELS_PER_BIN = 4
EMPTY_BIN = (200, 200, 200)
# Colour stops from no drop (dark blue) to the worst drop of both rails (yellow)
COLOUR_STOPS = [(0.0, (48, 18, 59)), (0.25, (70, 107, 227)), (0.5, (27, 208, 213)), (0.75, (164, 252, 60)),
                (1.0, (250, 186, 57))]
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return path


# SIGN-OFF RUN
def read_run(folder):
    report = json.load(open(need(f"{folder}/report.json")))
    try:
        power_mw = float(report["figures"]["power_mw"])
        die = (float(report["figures"]["die_width_um"]), float(report["figures"]["die_height_um"]))
        total = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"][0]
        ir_items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (KeyError, IndexError, TypeError, ValueError):
        raise InputError(f"{folder}/report.json has no power or die figures, power total or IR items")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise InputError(f"{folder}/report.json: unreadable power total '{total}'")
    return power_mw, die, match.groups(), ir_items


def read_supply(path):
    text = open(need(path)).read()
    net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    if not net or not supply:
        raise InputError(f"{path} has no net name or supply voltage")
    return net.group(1), float(supply.group(1))


def read_voltages(path):
    points = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise InputError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                instance, terminal, layer = fields[0].replace("\\", ""), fields[1], fields[2]
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path} line {number}: unreadable '{line.strip()}'")
            if volts != volts:
                raise InputError(f"{path} line {number}: voltage is not a number")
            entry = points.setdefault((layer, x, y), [volts, []])
            entry[1].append(instance)
    if not points:
        raise InputError(f"{path} holds no node")
    return points


# DROP MAP
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return COLOUR_STOPS[-1][1]


def write_png(path, rows):
    height, width = len(rows), len(rows[0])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# The worst drop in each bin is drawn, north up, with a colour bar from no drop to the scale's top
# under the map. Bins without a cell pin (macros, the ring band's gaps) stay grey.
def drop_map(path, drops, width_um, height_um, scale_mv):
    columns = int(width_um / BIN_UM) + 1
    lines = int(height_um / BIN_UM) + 1
    worst = [[None] * columns for _ in range(lines)]
    for (layer, x, y), drop in drops.items():
        column, line = int(x / BIN_UM), int(y / BIN_UM)
        if 0 <= column < columns and 0 <= line < lines:
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
    rows = []
    for line in reversed(worst):
        row = []
        for value in line:
            pixel = EMPTY_BIN if value is None else colour(value * 1000 / scale_mv)
            row += [pixel] * PIXELS_PER_BIN
        rows += [row] * PIXELS_PER_BIN
    width = len(rows[0])
    rows += [[(255, 255, 255)] * width] * 6
    bar = [colour(index / (width - 1)) for index in range(width)]
    rows += [bar] * 14
    write_png(path, rows)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the sign-off run per rail at full load and "
                                                 "at 1.25 times full-load power, with the worst points and a map.")
    parser.add_argument("--run", required=True, help="the sign-off run's folder, with report.json and ir/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        power_mw, (width_um, height_um), (workload, mode, corner), ir_items = read_run(args.run)
        logs = sorted(glob.glob(f"{args.run}/ir/*.log"))
        rails = {}
        for log in logs:
            net, supply = read_supply(log)
            rails[net] = (supply, read_voltages(f"{args.run}/ir/{net}.voltage.csv"))
        if not rails:
            raise InputError(f"{args.run}/ir holds no report of a net")
        supplies = [supply for supply, points in rails.values() if supply > 0]
        if len(set(supplies)) != 1:
            raise InputError(f"{args.run}/ir: expected one power net with a supply, found {supplies}")
        volts = supplies[0]
        missing = {name.split("/", 1)[1] for name in ir_items if name.startswith("drop/")} - set(rails)
        if missing:
            raise InputError(f"{args.run}/ir lacks the nets {', '.join(sorted(missing))} that sign-off judged")
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL ir report: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    table = ["net\tsupply_v\tfull_load_mw\tworst_drop_mv\tworst_drop_pct\tscaled_load_mw\tscaled_drop_mv\t"
             "scaled_drop_pct\tlimit_pct\tmargin_pct"]
    lines = [f"Static IR drop of the sign-off run ({workload}, mode {mode}, corner {corner}, {power_mw:.2f} mW "
             f"with the SRAMs)",
             "",
             f"Static drop is taken to scale linearly with current, so the drop at {LOAD_SCALE:g} times full-load "
             f"power is {LOAD_SCALE:g} times the drop at full load.",
             "",
             f"{'net':<5} {'full load':>18} {f'at {LOAD_SCALE:g} x':>18} {'limit':>7} {'margin':>8}"]
    drops = {}
    worst_points = []
    for net, (supply, points) in sorted(rails.items()):
        drop = {key: abs(value - supply) for key, (value, instances) in points.items()}
        drops[net] = drop
        worst_mv = max(drop.values()) * 1000
        worst_pct = 100.0 * worst_mv / 1000 / volts
        scaled_mv, scaled_pct = worst_mv * LOAD_SCALE, worst_pct * LOAD_SCALE
        table.append(f"{net}\t{supply:.3f}\t{power_mw:.3f}\t{worst_mv:.2f}\t{worst_pct:.3f}\t"
                     f"{power_mw * LOAD_SCALE:.3f}\t{scaled_mv:.2f}\t{scaled_pct:.3f}\t{LIMIT_PCT:.1f}\t"
                     f"{LIMIT_PCT - scaled_pct:.3f}")
        lines.append(f"{net:<5} {worst_mv:7.1f} mV {worst_pct:5.2f} %  {scaled_mv:7.1f} mV {scaled_pct:5.2f} %  "
                     f"{LIMIT_PCT:5.1f} % {LIMIT_PCT - scaled_pct:+7.2f} %")
        for key in sorted(drop, key=lambda key: -drop[key])[:WORST_POINTS]:
            layer, x, y = key
            instances = sorted(name for name in points[key][1] if not name.startswith(("FILLER", "TAP", "DECAP")))
            instances = instances or sorted(points[key][1])
            worst_points.append((net, drop[key] * 1000, instances, layer, x, y))

    lines += ["", f"Worst {WORST_POINTS} points of each rail at full load", "",
              f"{'net':<5} {'drop mV':>8} {'layer':<5} {'x um':>8} {'y um':>8}  instance"]
    table_points = ["net\tdrop_mv\tlayer\tx_um\ty_um\tinstances"]
    for net, drop_mv, instances, layer, x, y in worst_points:
        others = f" and {len(instances) - 1} more" if len(instances) > 1 else ""
        lines.append(f"{net:<5} {drop_mv:8.2f} {layer:<5} {x:8.3f} {y:8.3f}  {instances[0]}{others}")
        table_points.append(f"{net}\t{drop_mv:.3f}\t{layer}\t{x:.3f}\t{y:.3f}\t{' '.join(instances)}")

    # One colour scale serves both maps, so that the rails compare.
    scale_mv = max(max(drop.values()) for drop in drops.values()) * 1000
    lines += ["", f"Drop maps: worst drop in {BIN_UM:g} um bins, colour scale 0 to {scale_mv:.1f} mV on both rails"]
    for net in sorted(drops):
        drop_map(f"{args.out}/{net}.drop.png", drops[net], width_um, height_um, scale_mv)
        worst = max(drops[net].values()) * 1000
        with open(f"{args.out}/{net}.caption.txt", "w") as handle:
            handle.write(f"{net} static drop at full load, worst {worst:.1f} mV; scale 0 to {scale_mv:.1f} mV\n")
        lines.append(f"  {args.out}/{net}.drop.png")
    lines += ["", f"read from {args.run}/report.json and {args.run}/ir/" + ", ".join(
        f"{net}.log, {net}.voltage.csv" for net in sorted(rails))]

    with open(f"{args.out}/ir.tsv", "w") as handle:
        handle.write("\n".join(table) + "\n")
    with open(f"{args.out}/ir_points.tsv", "w") as handle:
        handle.write("\n".join(table_points) + "\n")
    with open(f"{args.out}/ir.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
