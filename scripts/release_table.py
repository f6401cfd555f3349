#!/usr/bin/env python3
"""Before-and-after table of two releases, read from each release run's build folder: the flow's logs and
databases, the sign-off report and the own checks' reports. Each row names where its figures come from.
Every figure must be found: a missing file, section or line stops the table.

    release_table.py --release 1.0 release_attempt_10 49bc2f1 BUILD_A "6 h 46 min" \
                     --release 1.1 release_attempt_11 add9172 BUILD_B "4 h 24 min" --title TITLE --out runs/TABLE.md

The make signoff time is the run's own wall time, from the launcher's start and end lines, since the build
folder keeps no clock of the whole run."""
import argparse
import json
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database API lives inside OpenROAD's own interpreter.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

SPARE = re.compile(r"^spare_g\d\d_")


def fail(message):
    sys.exit(f"release_table: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def find(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if match is None:
        fail(f"{where}: no line matches {pattern!r}")
    return match


# The scan enable's tree: buffers and inverters forward from the port through their outputs.
def scan_enable_tree(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        fail(f"{path}: no net on port scan_en")
    buffers, loads, stack, seen = 0, 0, [port.getNet()], set()
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                buffers += 1
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append(output.getNet())
            else:
                loads += 1
    return buffers, loads


def spares_in(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return sum(1 for inst in database.getChip().getBlock().getInsts() if SPARE.match(inst.getName()))


def figures(build):
    flow = os.path.join(build, "flow")
    result = {}
    report = json.loads(read(os.path.join(build, "signoff", "ppe", "report.json")))
    values = report["figures"]
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL", "PARTIAL", "ERROR"):
        fail(f"{build}: report.json has no verdict")
    passed = sum(1 for check in report["checks"].values() if check.get("status") == "pass")
    result["verdict"] = f"SIGNOFF {report['verdict']}, {passed} checks passed"

    layout = read(os.path.join(build, "checks_layout", "check_layout.txt"))
    instances = int(find(r"instances (\d+)", layout, "check_layout.txt").group(1))
    spares = spares_in(os.path.join(flow, "final", "ppe.odb"))
    result["instances"] = f"{instances - spares:,}"
    result["spares"] = f"{spares:,}" + (f" ({100.0 * spares / instances:.2f} % of {instances:,})" if spares else "")
    placed = find(r"^utilization ([\d.]+) %", layout, "check_layout.txt", re.M).group(1)
    result["utilization"] = f"{placed} % after global placement, {values['utilisation_pct']:.1f} % final"

    grt = scan_enable_tree(os.path.join(flow, "5_1_grt.odb"))
    final = scan_enable_tree(os.path.join(flow, "final", "ppe.odb"))
    result["tree"] = f"{grt[0]} after global routing, {final[0]} final ({final[1]:,} loads)"

    route = read(os.path.join(flow, "logs", "5_2_route.log"))
    iterations = len(re.findall(r"Number of violations = \d+", route))
    if iterations == 0:
        fail(f"{flow}/logs/5_2_route.log: no iteration")
    last = int(re.findall(r"Number of violations = (\d+)", route)[-1])
    elapsed = re.findall(r"DRT-0267\] cpu time = \S+, elapsed time = (\d+):(\d+):(\d+)", route)
    if not elapsed:
        fail(f"{flow}/logs/5_2_route.log: no elapsed time")
    hours, minutes, seconds = (int(value) for value in elapsed[-1])
    minutes = round((hours * 3600 + minutes * 60 + seconds) / 60)
    hours, minutes = divmod(minutes, 60)
    result["route"] = f"{iterations} iterations, {hours} h {minutes:02d} min, {last} violations at the end"
    result["wires"] = f"{values['wire_length_um']:,.0f} um, {values['vias']:,} vias"

    for kind in ("setup", "hold"):
        cells = []
        for corner in ("SS", "TT", "FF"):
            func = values[f"{kind}_slack_func_{corner}_ns"] * 1000
            shift = values[f"{kind}_slack_shift_{corner}_ns"] * 1000
            cells.append(f"{corner} {func:+.2f} / {shift:+.2f}")
        result[kind] = ", ".join(cells)

    slews = []
    for item in report["checks"]["electrical"]["items"]:
        match = re.match(r"slew/func/(\w+)$", item["name"])
        if match:
            worst = find(r"worst \S+ ([\d.]+) ns", item["text"], f"electrical {item['name']}").group(1)
            slews.append(f"{match.group(1)} {float(worst) * 1000:.1f}")
    if len(slews) != 3:
        fail(f"{build}: electrical has {len(slews)} func slew items, not 3")
    result["slew"] = ", ".join(slews) + " ps"

    ir = read(os.path.join(build, "analyses", "ir", "ir.txt"))
    rails = []
    for net in ("VDD", "VSS"):
        match = find(rf"^{net}\s+[\d.]+ mV\s+([\d.]+) %\s+[\d.]+ mV\s+([\d.]+) %", ir, "ir.txt", re.M)
        rails.append(f"{net} {match.group(1)} % ({match.group(2)} % at 1.25 x)")
    result["ir"] = ", ".join(rails)

    result["power"] = f"{values['power_mw']:.3f} mW"
    result["leakage"] = f"{values['leakage_power_mw']:.3f} mW"
    ratio = read(os.path.join(build, "checks_power", "power_ratio.txt"))
    match = find(r"^\s*[\d.]+\s+[\d.]+\s+([\d.]+%)\s+[\d.]+\s+([\d.]+%)", ratio, "power_ratio.txt", re.M)
    result["ratios"] = f"idle {match.group(1)}, quarter {match.group(2)}"
    return result


ROWS = (
    ("instances", "Instances, spares apart", "check_layout.txt less the spares in final/ppe.odb"),
    ("spares", "Spare cells, ties included", "final/ppe.odb"),
    ("tree", "scan_en tree buffers and inverters", "5_1_grt.odb, final/ppe.odb"),
    ("route", "Detailed routing", "logs/5_2_route.log"),
    ("wires", "Wire length and vias", "sign-off report"),
    ("setup", "Setup, func / shift (ps)", "sign-off report"),
    ("hold", "Hold, func / shift (ps)", "sign-off report"),
    ("slew", "Worst slew, func (limit 320 ps)", "sign-off electrical"),
    ("ir", "Static IR drop at full load", "analyses/ir/ir.txt"),
    ("power", "Full-load power at SS", "sign-off report"),
    ("leakage", "Leakage at SS", "sign-off report"),
    ("ratios", "Core-clock cell power against full load", "checks_power/power_ratio.txt"),
    ("utilization", "Utilization", "check_layout.txt, sign-off report"),
    ("wall", "make signoff from a clean clone", "the run's launcher log"),
    ("verdict", "Sign-off verdict", "sign-off report"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", nargs=5, action="append", required=True,
                        metavar=("NAME", "RUN", "COMMIT", "BUILD", "WALL"))
    parser.add_argument("--title", required=True, help="the record's title")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    columns = []
    for name, run, commit, build, wall in arguments.release:
        values = figures(build)
        values["wall"] = wall
        columns.append((f"{name} (`{run}`, `{commit}`)", values))
    lines = [f"# {arguments.title}", "",
             "<!-- Generated by scripts/release_table.py from the release runs' build folders. -->", "",
             "| Figure | " + " | ".join(title for title, _ in columns) + " | Source |",
             "|---" * (len(columns) + 2) + "|"]
    for key, label, source in ROWS:
        lines.append(f"| {label} | " + " | ".join(values[key] for _, values in columns) + f" | {source} |")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
