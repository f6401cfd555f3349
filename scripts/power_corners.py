#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

from power_ratio import CORE_ROLES, LIMITS_PCT, annotation, read_domains, sum_power
from sram_activity import DISABLED_MW, ENABLE_PINS, ENABLED_MW, PIN_SUFFIX, enabled

RUNS = ("workload", "quarter", "idle")
CORNERS = ("SS", "TT", "FF")
JUDGED_CORNER = "SS"
MIN_ANNOTATED_PCT = 95.0
COLUMNS = ("corner", "run", "core_clk_mw", "fabric_clk_mw", "unclocked_mw", "leakage_mw", "sram_mw", "total_mw",
           "core_clk_pct_of_full", "limit_pct")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return path


# SRAM DUTY
def read_duty(path):
    duties = {}
    with open(need(path)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "macro", "cycles", "enabled_cycles"} - set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for row in reader:
            try:
                cycles, count = int(row["cycles"]), int(row["enabled_cycles"])
            except (TypeError, ValueError):
                raise InputError(f"{path}: unreadable row {row}")
            if row["macro"] not in ENABLED_MW or cycles <= 0 or not 0 <= count <= cycles:
                raise InputError(f"{path}: unreadable row {row}")
            duties[row["instance"]] = (row["macro"], cycles, count)
    if not duties:
        raise InputError(f"{path} lists no macro")
    return duties


# Each macro's enables are sampled just before every rising core_clk edge of the dump's window, as
# the SRAM idle check samples them in its own runs. The dump opens on the window's first edge, whose
# earlier values it lacks, so it gives one cycle fewer than the bench's own count.
def dump_duty(path, window, macros):
    start, end = window
    pins = {}
    clock = None
    scope = []
    with open(need(path)) as handle:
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
            elif parts[0] == "$var" and parts[2] == "1":
                if len(scope) == 3 and parts[4] == "core_clk":
                    clock = parts[3]
                elif len(scope) == 4 and scope[3] in macros and parts[4] in ENABLE_PINS[macros[scope[3]]]:
                    pins.setdefault(parts[3], []).append(f"{scope[3]}_{PIN_SUFFIX[parts[4]]}")
        if clock is None:
            raise InputError(f"{path} has no core_clk port")
        found = {name.rsplit("_", 1)[0] for names in pins.values() for name in names}
        if found != set(macros):
            raise InputError(f"{path} lacks the enables of {', '.join(sorted(set(macros) - found))}")

        state = {name: "x" for names in pins.values() for name in names}
        before = dict(state)
        clock_value = None
        cycles = 0
        counts = dict.fromkeys(macros, 0)
        now = first = None
        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                first = now if first is None else first
                before = dict(state)
            elif head in "01xz":
                code = line[1:].rstrip("\n")
                if code == clock:
                    if head == "1" and clock_value == "0" and start <= now < end:
                        cycles += 1
                        for instance, macro in macros.items():
                            value = enabled(before, instance, macro)[0]
                            if value not in "01":
                                raise InputError(f"{path}: {instance} has an unknown enable at {now} ps")
                            counts[instance] += value == "1"
                    clock_value = head
                elif code in pins:
                    for name in pins[code]:
                        state[name] = head
    if cycles == 0:
        raise InputError(f"{path} holds no core_clk edge in its window {start} to {end} ps")
    if first != start:
        raise InputError(f"{path} opens at {first} ps, its window at {start} ps")
    return cycles, counts


def sram_power(cycles, counts, macros):
    return sum(ENABLED_MW[macros[name]] * count / cycles + DISABLED_MW * (1 - count / cycles)
               for name, count in counts.items())


# POWER RATIO OF THE POWER RUN
def ratio_figures(path):
    text = open(need(path)).read()
    match = re.search(r"full mW.*\n\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+([\d.]+)\s+([\d.]+)%", text)
    if not match:
        raise InputError(f"{path} has no line of full, idle and quarter power")
    full, idle, idle_pct, quarter, quarter_pct = (float(value) for value in match.groups())
    return {"workload": full, "idle": idle, "quarter": quarter}, {"idle": idle_pct, "quarter": quarter_pct}


def split(sums):
    core = sum(sum(parts) for (clock, role), parts in sums.items() if clock == "core_clk" and role in CORE_ROLES)
    fabric = sum(sum(parts) for (clock, role), parts in sums.items() if clock == "fabric_clk")
    total = sum(sum(parts) for parts in sums.values())
    leakage = sum(parts[2] for parts in sums.values())
    return core, fabric, total - core - fabric, leakage


def render(rows, notes):
    lines = ["Power at full load, quarter load and idle (mW), core-clock cell power against full load",
             "",
             f"{'corner':<6} {'run':<9} {'core_clk':>9} {'fabric':>8} {'other':>7} {'leakage':>8} {'SRAM':>7} "
             f"{'total':>8} {'core %':>7} {'limit':>7}"]
    for row in rows:
        limit = f"{row['limit_pct']:.0f} %" if row["limit_pct"] is not None else ""
        lines.append(f"{row['corner']:<6} {row['run']:<9} {row['core_clk_mw']:9.3f} {row['fabric_clk_mw']:8.3f} "
                     f"{row['unclocked_mw']:7.3f} {row['leakage_mw']:8.3f} {row['sram_mw']:7.3f} "
                     f"{row['total_mw']:8.3f} {row['core_clk_pct_of_full']:6.1f}% {limit:>7}")
    lines += ["", "Leakage is that of every standard cell and is included in the core_clk, fabric and other columns.",
              "SRAM power follows the enable duty of each run at the specification's figures, which are the same "
              "at every corner.", ""] + notes
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Core-clock, fabric, SRAM and leakage power at SS, TT and FF "
                                                 "for full load, quarter load and idle.")
    parser.add_argument("--power", required=True, help="the power run's folder (make power-ratio)")
    parser.add_argument("--corners", required=True, help="folder with the TT and FF instance tables")
    parser.add_argument("--duty", required=True, help="the SRAM duty table of the workload (make sram-idle)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        domains = read_domains(need(f"{args.power}/domains.tsv"))
        windows = json.load(open(need(f"{args.power}/manifest.json")))["windows"]
        measured, ratios = ratio_figures(f"{args.power}/power_ratio.txt")
        duties = read_duty(args.duty)
        macros = {name: macro for name, (macro, cycles, count) in duties.items()}
        domain_macros = sorted(name.replace("\\", "") for name, entry in domains.items() if entry[1] == "macro")
        if domain_macros != sorted(macros):
            raise InputError(f"the duty table names {len(macros)} macros, the database has {len(domain_macros)}")

        # SRAM duty of each run, the workload's from the duty table
        sram = {}
        notes = []
        for run in RUNS:
            cycles, counts = dump_duty(f"{args.power}/{run}.vcd", windows[run], macros)
            if run == "workload":
                for name, (macro, table_cycles, table_count) in duties.items():
                    if table_cycles != cycles + 1 or table_count - counts[name] not in (0, 1):
                        raise InputError(f"{name} is enabled in {counts[name]} of {cycles} cycles in the power run's "
                                         f"workload, in {table_count} of {table_cycles} in {args.duty}")
                counts = {name: count for name, (macro, table_cycles, count) in duties.items()}
                cycles += 1
            sram[run] = sram_power(cycles, counts, macros)
            enabled_total = sum(1 for count in counts.values() if count)
            notes.append(f"{run}: {cycles} core cycles, {enabled_total} of {len(macros)} macros enabled at all, "
                         f"SRAM {sram[run]:.3f} mW")

        rows = []
        for corner in CORNERS:
            folder = args.power if corner == JUDGED_CORNER else f"{args.corners}/{corner}"
            figures = {}
            for run in RUNS:
                total_pct, core_pct = annotation(f"{folder}/{run}.annotation.txt", domains)
                if total_pct < MIN_ANNOTATED_PCT or core_pct < MIN_ANNOTATED_PCT:
                    raise InputError(f"{folder}/{run}.annotation.txt: activity on {total_pct:.1f} % of all pins, "
                                     f"at least {MIN_ANNOTATED_PCT:.0f} % needed")
                figures[run] = split(sum_power(need(f"{folder}/{run}.instances.tsv"), domains))
            full = figures["workload"][0]
            if full <= 0:
                raise InputError(f"{folder}/workload.instances.tsv gives no core-clock power")
            for run in RUNS:
                core, fabric, other, leakage = figures[run]
                rows.append({"corner": corner, "run": run, "core_clk_mw": core, "fabric_clk_mw": fabric,
                             "unclocked_mw": other, "leakage_mw": leakage, "sram_mw": sram[run],
                             "total_mw": core + fabric + other + sram[run],
                             "core_clk_pct_of_full": 100.0 * core / full,
                             "limit_pct": LIMITS_PCT.get(run) if corner == JUDGED_CORNER else None})

        # The judged corner must give power-ratio's own figures.
        for row in rows:
            if row["corner"] != JUDGED_CORNER:
                continue
            if abs(row["core_clk_mw"] - measured[row["run"]]) > 0.0005 or \
                    (row["run"] in ratios and abs(row["core_clk_pct_of_full"] - ratios[row["run"]]) > 0.05):
                raise InputError(f"{row['run']} at SS gives {row['core_clk_mw']:.3f} mW "
                                 f"({row['core_clk_pct_of_full']:.1f} %), power_ratio.txt "
                                 f"{measured[row['run']]:.3f} mW")
    except (InputError, OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"FAIL power corners: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(f"{args.out}/power.tsv", "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join("" if row[key] is None else (f"{row[key]:.4f}" if isinstance(row[key], float)
                                                                 else str(row[key])) for key in COLUMNS) + "\n")
    verdicts = []
    for row in rows:
        if row["limit_pct"] is not None:
            met = row["core_clk_pct_of_full"] <= row["limit_pct"]
            verdicts.append(f"{row['run']} at {row['corner']}: {row['core_clk_pct_of_full']:.1f} % of full load, "
                            f"{'within' if met else 'over'} {row['limit_pct']:.0f} %")
    sources = [f"cell power at SS from {args.power}, at TT and FF from {args.corners}",
               f"SRAM duty at full load from {args.duty}, at quarter load and idle from the power run's dumps"]
    text = render(rows, verdicts + notes + sources)
    with open(f"{args.out}/power.txt", "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"power corners written to {args.out}/power.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
