#!/usr/bin/env python3
import argparse
import os
import re
import sys

RUNS = ("idle", "quarter", "workload")
CORE_ROLES = {"clock", "gate", "register", "logic"}
SCOPE = ("ppe_power_tb", "tb", "dut")
CLASSES = (
    ("root", "clock tree above the gates"),
    ("gate", "clock gates"),
    ("leaf", "clock tree below the gates"),
    ("ungated", "registers on ungated clocks"),
    ("gated", "registers on gated clocks"),
    ("hold in_header", "hold buffers from in_header"),
    ("hold in_valid", "hold buffers from in_valid"),
    ("hold scan_in", "hold buffers from scan_in"),
    ("hold", "hold buffers on register paths"),
    ("port", "port buffers"),
    ("logic", "other logic"),
)
TREE_ROLES = {"root": {"clock"}, "leaf": {"clock"}, "gate": {"gate"}, "gated": {"register"},
              "ungated": {"register"}}
# report_power and the sum over instances round differently, so they may differ by this share.
TOTAL_TOLERANCE = 0.002


def need(path):
    if not os.path.exists(path):
        raise RuntimeError(f"{path} is missing")
    return path


def plain(name):
    return name.replace("\\", "")


def gate_group(gate):
    if gate == "-":
        return "(no gate)"
    return re.sub(r"\[\d+\]", "[*]", plain(gate))


def report_total(path):
    text = open(need(path)).read()
    match = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if not match:
        raise RuntimeError(f"{path} has no Total line")
    return float(match.group(1)) * 1e3


# Toggles per bit and cycle of the named ports under the design's scope in a dump.
def toggle_rates(path, names, period_ps):
    codes = {}
    widths = {}
    with open(need(path)) as handle:
        scope = []
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$scope":
                scope.append(parts[2])
            elif parts[0] == "$upscope":
                scope.pop()
            elif parts[0] == "$var" and tuple(scope) == SCOPE and parts[4] in names:
                codes[parts[3]] = parts[4]
                widths[parts[4]] = int(parts[2])
        missing = set(names) - set(widths)
        if missing:
            raise RuntimeError(f"{path} has no {', '.join(sorted(missing))} under {'/'.join(SCOPE)}")
        values = {}
        toggles = dict.fromkeys(widths, 0)
        first = last = None
        for line in handle:
            head = line[0]
            if head == "#":
                last = int(line[1:])
                first = last if first is None else first
                continue
            if head == "b":
                value, code = line[1:].split()
            elif head in "01xz":
                value, code = head, line[1:].strip()
            else:
                continue
            if code not in codes:
                continue
            name = codes[code]
            value = value.rjust(widths[name], "0")
            if code in values:
                toggles[name] += sum(1 for old, new in zip(values[code], value) if old != new)
            values[code] = value
    if first is None or last == first:
        raise RuntimeError(f"{path} holds no value changes")
    cycles = (last - first) / period_ps
    return {name: toggles[name] / widths[name] / cycles for name in names}, cycles


def main():
    parser = argparse.ArgumentParser(description="Core-clock cell power of the power runs by class, unit and "
                                                 "clock-gate group.")
    parser.add_argument("--classes", required=True, help="instance classes from power_classes.tcl")
    parser.add_argument("--domains", required=True, help="the power run's domain table")
    parser.add_argument("--results", required=True, help="folder of each run's instances.tsv and power.txt")
    parser.add_argument("--dumps", required=True, help="folder of each run's VCD, for the inbound port's activity")
    parser.add_argument("--period-ps", type=float, default=1250.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        classes = {}
        for line in open(need(args.classes)):
            name, master, tree, gate, unit, source = line.rstrip("\n").split("\t")
            if tree == "hold":
                tree = "hold" if source == "-" else f"hold {source}"
            classes[plain(name)] = (tree, plain(gate), unit)
        core = {}
        for line in open(need(args.domains)):
            name, master, role, clock, pins = line.rstrip("\n").split("\t")
            name = plain(name)
            if name not in classes:
                raise RuntimeError(f"{name} of the domain table is missing from the classes")
            if role in CORE_ROLES and clock in ("core_clk", "shared"):
                tree, gate, unit = classes[name]
                if tree not in dict(CLASSES):
                    raise RuntimeError(f"{name} ({role}) is {tree}, which no class of the table takes")
                if tree in TREE_ROLES and role not in TREE_ROLES[tree]:
                    raise RuntimeError(f"{name} is {role} in the domain table and {tree} in the clock tree")
                if role in ("clock", "gate") and tree not in ("root", "leaf", "gate"):
                    raise RuntimeError(f"{name} is {role} in the domain table and off the core clock tree")
                core[name] = (tree, gate, unit)
        if not core:
            raise RuntimeError(f"{args.domains} holds no core-clock cell")

        sums = {}
        for run in RUNS:
            seen = 0
            total = 0.0
            path = f"{args.results}/{run}.instances.tsv"
            for line in open(need(path)):
                name, internal, switching, leakage = line.rstrip("\n").split("\t")
                name = plain(name)
                parts = [float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3]
                total += sum(parts)
                seen += 1
                if name not in core:
                    continue
                tree, gate, unit = core[name]
                keys = [("class", tree), ("unit", unit)]
                if tree in ("root", "gate", "leaf", "gated", "ungated"):
                    keys.append(("group", gate_group(name if tree == "gate" else gate)))
                for key in keys:
                    entry = sums.setdefault((run,) + key, [0.0, 0.0, 0.0, 0])
                    for index, part in enumerate(parts):
                        entry[index] += part
                    entry[3] += 1
            if seen != len(classes):
                raise RuntimeError(f"{path} gives {seen} instances, the database has {len(classes)}")
            reported = report_total(f"{args.results}/{run}.power.txt")
            if abs(total - reported) > TOTAL_TOLERANCE * reported:
                raise RuntimeError(f"{path} sums to {total:.3f} mW, report_power gives {reported:.3f} mW")
        activity = {}
        for run in RUNS:
            rates, cycles = toggle_rates(f"{args.dumps}/{run}.vcd", ["in_valid", "in_header", "core_clk"], args.period_ps)
            if abs(rates["core_clk"] - 2.0) > 0.01:
                raise RuntimeError(f"core_clk toggles {rates['core_clk']:.3f} times a cycle in {run}.vcd, expected 2")
            activity[run] = (rates, cycles)
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    # TABLES
    def value(run, kind, key, index=None):
        entry = sums.get((run, kind, key), [0.0, 0.0, 0.0, 0])
        return sum(entry[:3]) if index is None else entry[index]

    def count(kind, key):
        return sums.get(("idle", kind, key), [0, 0, 0, 0])[3]

    lines = ["Core-clock cell power at SS (mW) from each run's own activity", "",
             f"{'class':<30} {'cells':>6} " + " ".join(f"{run + ' dyn':>12}" for run in RUNS) + f" {'leakage':>8}"]
    totals = dict.fromkeys(RUNS, 0.0)
    for key, label in CLASSES:
        row = f"{label:<30} {count('class', key):6d} "
        for run in RUNS:
            dynamic = value(run, "class", key, 0) + value(run, "class", key, 1)
            totals[run] += value(run, "class", key)
            row += f" {dynamic:12.3f}"
        lines.append(row + f" {value('idle', 'class', key, 2):8.3f}")
    leakage = {run: sum(value(run, "class", key, 2) for key, label in CLASSES) for run in RUNS}
    lines.append(f"{'leakage, every class':<30} {'':6} " + " ".join(f"{leakage[run]:12.3f}" for run in RUNS))
    lines.append(f"{'total':<30} {len(core):6d} " + " ".join(f"{totals[run]:12.3f}" for run in RUNS))
    lines.append(f"{'share of full load':<30} {'':6} " +
                 " ".join(f"{100 * totals[run] / totals['workload']:11.1f}%" for run in RUNS))

    lines += ["", "Registers: internal power (clock pin and data) and switching of their outputs (mW)", "",
              f"{'class':<30} " + " ".join(f"{run + ' int':>12} {run + ' sw':>10}" for run in RUNS)]
    for key in ("ungated", "gated"):
        lines.append(f"{dict(CLASSES)[key]:<30} " + " ".join(
            f"{value(run, 'class', key, 0):12.3f} {value(run, 'class', key, 1):10.3f}" for run in RUNS))

    lines += ["", "By unit (mW, dynamic and leakage)", "",
              f"{'unit':<30} {'cells':>6} " + " ".join(f"{run:>9}" for run in RUNS)]
    for unit in sorted({key for run, kind, key in sums if kind == "unit"}, key=lambda key: -value("workload", "unit", key)):
        lines.append(f"{unit:<30} {count('unit', unit):6d} " + " ".join(f"{value(run, 'unit', unit):9.3f}" for run in RUNS))

    lines += ["", "By clock-gate group: the gates, the tree below them and the registers they clock (mW)", "",
              f"{'gate group':<60} {'cells':>6} " + " ".join(f"{run:>9}" for run in RUNS)]
    for group in sorted({key for run, kind, key in sums if kind == "group"}, key=lambda key: -value("workload", "group", key)):
        lines.append(f"{group:<60} {count('group', group):6d} " + " ".join(f"{value(run, 'group', group):9.3f}" for run in RUNS))

    lines += ["", "Inbound port activity: toggles per bit and cycle", "",
              f"{'run':<10} {'cycles':>7} {'in_header':>10} {'in_valid':>9}"]
    for run in RUNS:
        rates, cycles = activity[run]
        lines.append(f"{run:<10} {cycles:7.0f} {rates['in_header']:10.3f} {rates['in_valid']:9.3f}")
    report = "\n".join(lines) + "\n"
    print(report)
    with open(args.output, "w") as handle:
        handle.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
