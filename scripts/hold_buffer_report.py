#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

CORNERS = ("SS", "FF")
MACRO_GROUPS = (
    (r"^execute\.sequencer\.g_bank\[\d\]\.store\.macro$", "microcode"),
    (r"^directory\.g_way\[\d\]\.way\.macro$", "directory"),
    (r"^inq\.(low|high)_half\.macro$", "inbound queue"),
    (r"^egress\.(low|high)_half\.macro$", "egress queue"),
)
MACRO_PINS = (
    (r"^(wdata_in|wd_in)$", "data"),
    (r"^(addr_in|raddr_in|waddr_in)$", "address"),
    (r"^(ce_in|we_in|wen_in|ren_in)$", "enable"),
    (r"^wmask_in$", "write mask"),
)
UNIT_MODULES = {"ppe_inq", "ppe_dispatch", "ppe_sequencer", "ppe_regfile", "ppe_alu", "ppe_directory",
                "ppe_egress", "ppe_ring", "ppe_reset_sync", "ppe_execute"}


def need(path):
    if not os.path.exists(path):
        raise RuntimeError(f"{path} is missing")
    return path


# The database escapes brackets in names, the timer's names do not.
def plain(name):
    return name.replace("\\", "")


def read_table(path):
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        raise RuntimeError(f"{path} holds no rows")
    return rows


def read_units(path):
    units = []
    for line in open(need(path)):
        module_path, module = line.rstrip("\n").split("\t")
        if module in UNIT_MODULES:
            units.append(module_path)
    return sorted(units, key=len, reverse=True)


def unit_of(instance, units):
    plain = instance.replace("\\", "")
    for path in units:
        if plain.startswith(path + "."):
            return path
    return "top"


def classify(endpoint, kind, master, sources, units):
    if kind == "port":
        return "output port " + re.sub(r"\[.*", "", endpoint)
    instance, pin = endpoint.rsplit("/", 1)
    plain = instance.replace("\\", "")
    if master.startswith("fake"):
        group = next((name for pattern, name in MACRO_GROUPS if re.match(pattern, plain)), None)
        role = next((name for pattern, name in MACRO_PINS if re.match(pattern, re.sub(r"\[.*", "", pin))), None)
        if group is None or role is None:
            raise RuntimeError(f"no SRAM class for {endpoint} ({master})")
        return f"SRAM {group} {role}"
    if master.startswith("ICG") and pin == "ENA":
        return "clock-gate enable, " + unit_of(instance, units)
    if pin == "SI":
        return "scan input (SI)"
    if pin == "D":
        ports = sorted({re.sub(r"\[.*", "", source) for kind, source in sources if kind == "port"})
        if ports:
            return f"input port {','.join(ports)} to register"
        return "register to register, " + unit_of(instance, units)
    raise RuntimeError(f"no class for endpoint pin {endpoint} ({master})")


def number(text):
    return None if text == "unconstrained" else float(text)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by the class of endpoint they serve, with the "
                                                 "endpoints' hold slack with and without them at SS and FF.")
    parser.add_argument("--reports", required=True, help="folder of the hold_buffer_report.tcl tables")
    parser.add_argument("--hierarchy", required=True, help="module paths of the synthesized netlist")
    parser.add_argument("--stages", nargs="+", required=True, metavar="STAGE=FILE",
                        help="hold buffer lists of the stages, in flow order")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        units = read_units(args.hierarchy)
        stage_of = {}
        stage_counts = []
        for item in args.stages:
            stage, path = item.split("=", 1)
            names = [line.split("\t")[0] for line in open(need(path)) if line.strip()]
            for name in names:
                stage_of.setdefault(name, stage)
            stage_counts.append((stage, len(names), sum(1 for name in names if stage_of[name] == stage)))

        chains = read_table(f"{args.reports}/SS.chains.tsv")
        if sorted(row["head"] for row in chains) != sorted(row["head"] for row in read_table(f"{args.reports}/FF.chains.tsv")):
            raise RuntimeError("the chains of SS and FF differ")
        slacks = {}
        columns = None
        for corner in CORNERS:
            rows = read_table(f"{args.reports}/{corner}.endpoints.tsv")
            names = [key for key in rows[0] if key.startswith("with")]
            columns = [key for key in names] if columns is None else columns
            if names != columns:
                raise RuntimeError(f"{corner}.endpoints.tsv has columns {names}, SS has {columns}")
            for row in rows:
                entry = slacks.setdefault(plain(row["endpoint"]), {"kind": row["kind"], "master": row["master"]})
                for column in columns:
                    entry[(corner, column)] = number(row[column])

        sources = {}
        for chain in chains:
            for endpoint in map(plain, chain["endpoints"].split(",")):
                if endpoint not in slacks:
                    raise RuntimeError(f"chain {chain['head']} serves {endpoint}, which the endpoint tables lack")
                sources.setdefault(endpoint, set()).add((chain["source_kind"], chain["source"]))
        for endpoint, entry in slacks.items():
            entry["class"] = classify(endpoint, entry["kind"], entry["master"], sources.get(endpoint, set()), units)

        # A chain that serves several endpoints counts with the one that has the least slack without it.
        def worst(endpoint):
            values = [slacks[endpoint][(corner, "without_estimate")] for corner in CORNERS]
            values = [value for value in values if value is not None]
            return min(values) if values else float("inf")

        classes = {}
        buffer_total = 0
        mixed = 0
        for chain in chains:
            endpoints = [plain(endpoint) for endpoint in chain["endpoints"].split(",")]
            if len({slacks[endpoint]["class"] for endpoint in endpoints}) > 1:
                mixed += 1
            target = min(endpoints, key=worst)
            entry = classes.setdefault(slacks[target]["class"], {"chains": 0, "buffers": {}, "endpoints": set()})
            entry["chains"] += 1
            entry["endpoints"].add(target)
            if worst(target) >= 0:
                entry["margin"] = entry.get("margin", 0) + len(chain["buffers"].split(","))
            for name in chain["buffers"].split(","):
                stage = stage_of.get(name)
                if stage is None:
                    raise RuntimeError(f"{name} is in no stage's list")
                entry["buffers"][stage] = entry["buffers"].get(stage, 0) + 1
                buffer_total += 1
        tables = {}
        for corner in CORNERS:
            extracted = f"{args.reports}/{corner}.clocks_extracted.tsv"
            tables[corner] = read_table(extracted if os.path.exists(extracted) else f"{args.reports}/{corner}.clocks.tsv")
        if [row["pin"] for row in tables["SS"]] != [row["pin"] for row in tables["FF"]]:
            raise RuntimeError("the clock tables of SS and FF list different pins")
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"FAIL hold buffer report: {error}")
        return 1

    # TABLES
    stages = [stage for stage, count, new in stage_counts if new]
    lines = ["Hold buffers by stage", ""]
    lines += [f"{stage:<10} {count:6d} hold buffers, {new:5d} new" for stage, count, new in stage_counts]
    lines += ["", f"{buffer_total} hold buffers in {len(chains)} chains serving {len(slacks)} endpoints, "
                  f"{mixed} chains serve endpoints of more than one class", ""]

    def figure(values, pick):
        values = [value for value in values if value is not None]
        return f"{pick(values):7.1f}" if values else "      -"

    head = f"{'class':<42} {'chains':>6} {'margin':>6} " + " ".join(f"{stage:>7}" for stage in stages) + f" {'ends':>5}"
    for corner in CORNERS:
        head += f" {corner + ' w/o':>7} {corner + ' med':>7}"
    for corner in CORNERS:
        for column in columns[:-1]:
            head += f" {corner + (' ext' if 'extracted' in column else ' est'):>7}"
    lines += ["Hold slack (ps) of each chain's endpoint without the buffers (worst, median; placement estimates) and",
              "with them (worst). A chain that serves several endpoints is counted at the one with the least slack.",
              "Margin counts the buffers of chains whose endpoint meets hold without them at both corners. The",
              "figures with them are on extracted parasitics (ext) where given and on placement estimates (est).",
              "", head]
    for name in sorted(classes, key=lambda name: -sum(classes[name]["buffers"].values())):
        entry = classes[name]
        row = f"{name:<42} {entry['chains']:6d} {entry.get('margin', 0):6d} " + " ".join(f"{entry['buffers'].get(stage, 0):7d}" for stage in stages)
        row += f" {len(entry['endpoints']):5d}"
        for corner in CORNERS:
            values = [slacks[endpoint][(corner, "without_estimate")] for endpoint in entry["endpoints"]]
            row += " " + figure(values, min) + " " + figure(values, statistics.median)
        for corner in CORNERS:
            for column in columns[:-1]:
                row += " " + figure([slacks[endpoint][(corner, column)] for endpoint in entry["endpoints"]], min)
        lines.append(row)
    # SRAM CLOCK PINS
    source = "extracted" if os.path.exists(f"{args.reports}/SS.clocks_extracted.tsv") else "placement estimates"
    lines += ["", f"SRAM clock pins against the mean core register clock pin (ps, {source}; the difference is taken",
              "midway between early and late arrival)", ""]
    header = f"{'pin':<46}" + "".join(f" {corner + ' early':>9} {corner + ' late':>9} {corner + ' diff':>9}" for corner in CORNERS)
    lines.append(header)
    for index, row in enumerate(tables["SS"]):
        text = f"{plain(row['pin']):<46}"
        for corner in CORNERS:
            entry = tables[corner][index]
            mean = tables[corner][0]
            middle = (float(entry["early_ps"]) + float(entry["late_ps"])) / 2
            reference = (float(mean["early_ps"]) + float(mean["late_ps"])) / 2
            text += f" {float(entry['early_ps']):9.1f} {float(entry['late_ps']):9.1f} {middle - reference:+9.1f}"
        lines.append(text)
    report = "\n".join(lines) + "\n"
    print(report)
    with open(args.output, "w") as handle:
        handle.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
