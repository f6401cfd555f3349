#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

RUNS = ("workload", "quarter", "idle")
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}  # of full load, the specification's targets
MIN_ANNOTATED_PCT = 95.0
CORE_ROLES = {"clock", "gate", "register", "logic"}
SCOPE = "ppe_power_tb/tb/dut"
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  /* verilator tracing_off */
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
  /* verilator tracing_on */
endmodule
"""

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise RuntimeError(f"{command[0]} exited with {status}, see {log}:\n" + "".join(tail))


def need(path):
    if not os.path.exists(path):
        raise RuntimeError(f"{path} is missing")
    return path


def openroad(script, log, threads, **variables):
    env = dict(os.environ, NUM_CORES=str(threads), **variables)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script], log, env)


# PREPARATION
def prepare(args):
    print(f"preparing {args.odb} with {args.parasitics} parasitics", flush=True)
    openroad("scripts/power_prepare.tcl", f"{args.out}/prepare.log", 4,
             POWER_ODB=need(args.odb), POWER_OUT=args.out, POWER_PARASITICS=args.parasitics)


# Yosys builds the cell models from the Liberty functions. Their inner nets are kept out of the
# dump, so that it holds only the netlist's pins.
def cell_models(args):
    liberty = open(need(f"{args.out}/liberty.txt")).read().split()
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    models = f"{args.out}/cells_liberty.v"
    run(["yosys", "-q", "-p", f"{reads} delete ICG*; write_verilog -noattr {models}"], f"{args.out}/cells.log")

    text = open(models).read()
    result = []
    for block in re.split(r"(?m)^(?=module )", text):
        header = re.match(r"module\s+(\S+)\s*\(([^)]*)\);", block)
        if not header:
            result.append(block)
            continue
        ports = {port.strip() for port in header.group(2).split(",")}
        lines = []
        hidden = False
        for line in block.split("\n"):
            declaration = re.match(r"\s*(wire|reg)\s+(\[[^\]]*\]\s*)?(\S+);", line)
            inner = declaration and declaration.group(3) not in ports
            if not hidden and (inner or re.match(r"\s*(assign|always)", line)):
                lines.append("  /* verilator tracing_off */")
                hidden = True
            if line.startswith("endmodule") and hidden:
                lines.append("  /* verilator tracing_on */")
            lines.append(line)
        result.append("\n".join(lines))
    # Yosys reads no model of an integrated clock gate, so each gets the latch and AND of a
    # positive-edge gate with test enable.
    for path in liberty:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            group = text[cell.end():end if end > 0 else len(text)]
            pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)", group))
            if "latch_posedge_precontrol" not in group or not {"CLK", "ENA", "SE", "GCLK"} <= pins:
                raise RuntimeError(f"{cell.group(1)} in {path} is not a positive-edge gate with ENA, SE, CLK and GCLK")
            result.append("\n" + ICG_MODEL.format(name=cell.group(1)))
    with open(f"{args.out}/cells.v", "w") as handle:
        handle.write("".join(result))


def bench_sources():
    design = json.load(open("design.json"))
    packages = [path for path in design["files"] if re.search(r"(?m)^package\s", open(path).read())]
    config = tomllib.load(open("signoff/ppe.toml", "rb"))
    macros = [path for macro in config["macro"] for path in macro.get("model", [])]
    bench = design["bench"]
    return design, packages + macros + bench["files"] + ["checks/power_tb.sv"]


def build_simulation(args, sources):
    design, files = sources
    files = [f"{args.out}/cells.v", f"{args.out}/netlist.v"] + files
    stamp = hashlib.sha256()
    for path in ["checks/power_trace.vlt"] + files:
        stamp.update(open(path, "rb").read())
    binary = f"{args.out}/sim/ppe_power_sim"
    stamp_file = f"{args.out}/sim/inputs.sha256"
    if os.path.exists(binary) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp.hexdigest():
        print("simulation model up to date", flush=True)
        return binary
    print("building the gate-level simulation", flush=True)
    timescale = design["bench"].get("timescale") or "1ns/1ps"
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--timescale", timescale, "-j", "4", "--top-module", "ppe_power_tb",
         "-Mdir", f"{args.out}/sim", "-o", "ppe_power_sim", "checks/power_trace.vlt"] + files,
        f"{args.out}/build.log")
    with open(stamp_file, "w") as handle:
        handle.write(stamp.hexdigest())
    return binary


# SIMULATION
def bench_log_faults(path, finished):
    lines = open(path).read().splitlines()
    faults = [line for line in lines if re.match(r"(FAIL|BENCH FAIL|%Error|%Fatal)", line)]
    if finished and "BENCH PASS" not in lines:
        faults.append("no BENCH PASS")
    return faults


def simulate(args, binary, period_ns, name):
    plusargs = [f"+test={name}", f"+period_ns={period_ns}"]
    log = f"{args.out}/{name}.log"
    run([binary] + plusargs, log)
    faults = bench_log_faults(log, True)
    if faults:
        raise RuntimeError(f"test={name} fails on the netlist: {faults[0]} ({log})")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", open(log).read(), re.M))
    window = [round(float(figures[f"{name}_{edge}_ns"]) * 1000) for edge in ("start", "end")]

    dump_log = f"{args.out}/{name}.dump.log"
    run([binary] + plusargs + [f"+power_from_ps={window[0]}", f"+power_to_ps={window[1]}",
                               f"+power_dump={args.out}/{name}.vcd"], dump_log)
    faults = bench_log_faults(dump_log, False)
    if faults or f"POWER window {window[0]} to {window[1]} ps" not in open(dump_log).read():
        raise RuntimeError(f"test={name} did not reach the end of its window on the netlist ({dump_log})")
    return window


# ACTIVITY CHECKS
# One pass over the dump gives its span and the clock port's toggles.
def scan_dump(path):
    clock = None
    with open(path) as handle:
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
            elif parts[0] == "$var":
                if parts[1] == "real":
                    raise RuntimeError(f"{path} holds a real variable ({parts[4]}), which OpenSTA misreads")
                if len(scope) == 3 and parts[4] == "core_clk":
                    clock = parts[3]
        if clock is None:
            raise RuntimeError(f"{path} has no core_clk port under {'/'.join(scope)}")

        toggles = 0
        value = None
        now = first = None
        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if first is None:
                    first = now
            elif head in "01" and line[1:].rstrip("\n") == clock:
                toggles += value is not None and head != value
                value = head
    if first is None or now == first:
        raise RuntimeError(f"{path} holds no value changes")
    return first, now, toggles


# POWER
def power_session(args, name, vcd):
    libs = " ".join(os.path.abspath(path) for path in args.macro_lib)
    log = f"{args.results}/{name}.openroad.log"
    openroad("scripts/power_report.tcl", log, 1, POWER_ODB=need(args.odb), POWER_SPEF=need(f"{args.out}/parasitics.spef"),
             POWER_RESULTS=args.results, POWER_RUN=name, POWER_VCD=need(vcd), POWER_SCOPE=args.scope,
             POWER_MACRO_LIBS=libs)
    warnings = re.findall(r"^\[WARNING STA-145[0-3]\].*$", open(log).read(), re.M)
    return warnings


def read_domains(path):
    domains = {}
    for line in open(need(path)):
        name, master, role, clock, pins = line.rstrip("\n").split("\t")
        domains[name] = (master, role, clock, int(pins))
    return domains


def annotation(path, domains):
    text = open(need(path)).read()
    counts = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M)}
    if "unannotated" not in counts:
        raise RuntimeError(f"{path} has no count of unannotated pins")
    total = sum(counts.values())
    core_total = sum(pins for master, role, clock, pins in domains.values()
                     if role in CORE_ROLES and clock in ("core_clk", "shared"))
    # The database escapes brackets in names, OpenSTA's report does not.
    plain = {name.replace("\\", ""): entry for name, entry in domains.items()}
    core_missing = 0
    listed = text.split("Unannotated pins:", 1)[1].split() if counts["unannotated"] else []
    if len(listed) != counts["unannotated"]:
        raise RuntimeError(f"{path} lists {len(listed)} unannotated pins, its count says {counts['unannotated']}")
    for pin in listed:
        if "/" not in pin:
            continue
        instance = pin.rsplit("/", 1)[0].replace("\\", "")
        if instance not in plain:
            raise RuntimeError(f"{path} names pin {pin}, whose instance the domain table lacks")
        master, role, clock, pins = plain[instance]
        if role in CORE_ROLES and clock in ("core_clk", "shared"):
            core_missing += 1
    return (100.0 * counts.get("vcd", 0) / total if total else 0.0,
            100.0 * (core_total - core_missing) / core_total if core_total else 0.0)


def sum_power(path, domains):
    sums = {}
    seen = 0
    for line in open(need(path)):
        name, internal, switching, leakage = line.rstrip("\n").split("\t")
        if name not in domains:
            raise RuntimeError(f"{path} names {name}, which the domain table lacks")
        seen += 1
        master, role, clock, pins = domains[name]
        if role in CORE_ROLES and clock == "shared":
            clock = "core_clk"
        parts = [float(internal), float(switching), float(leakage)]
        group = sums.setdefault((clock, role), [0.0, 0.0, 0.0])
        for index, part in enumerate(parts):
            group[index] += part * 1e3
    if seen != len(domains):
        raise RuntimeError(f"{path} gives {seen} instances, the database has {len(domains)}")
    return sums


# CHECKS
def check_runs(args, windows, activity_of, warnings, dumps, domains, period_ns):
    results = {}
    for name in RUNS:
        first, last, toggles = dumps[name]
        start, end = windows[activity_of[name]]
        for line in warnings[name]:
            fail(f"{name}: {line}")
        if first != start or abs((last - first) - (end - start)) > period_ns * 1000:
            fail(f"{name}: the dump covers {first} to {last} ps, the window is {start} to {end} ps")
        rate = toggles / 2 / ((last - first) / 1000.0)
        if abs(rate * period_ns - 1.0) > 0.01:
            fail(f"{name}: core_clk runs at {rate * 1000:.1f} MHz in the dump, the period is {period_ns} ns")
        total_pct, core_pct = annotation(f"{args.results}/{name}.annotation.txt", domains)
        if total_pct < MIN_ANNOTATED_PCT or core_pct < MIN_ANNOTATED_PCT:
            fail(f"{name}: activity annotated on {total_pct:.1f} % of all pins and {core_pct:.1f} % of "
                 f"core-clock cell pins, at least {MIN_ANNOTATED_PCT:.0f} % needed")
        results[name] = (sum_power(f"{args.results}/{name}.instances.tsv", domains), total_pct, core_pct)
    return results


def main():
    parser = argparse.ArgumentParser(description="Core-clock standard-cell power at idle and quarter load "
                                                 "against full load, from gate-level activity on the final layout.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--parasitics", choices=["extracted", "placement"], default="extracted")
    parser.add_argument("--out", required=True, help="netlist, parasitics, simulation and dumps")
    parser.add_argument("--results", help="power reports and the table, by default in --out")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="Liberty of the macros, without power groups")
    parser.add_argument("--reuse", action="store_true", help="measure again from the existing netlist and dumps")
    parser.add_argument("--substitute", action="append", default=[], metavar="RUN=RUN",
                        help="measure a run with another run's activity")
    parser.add_argument("--scope", default=SCOPE)
    args = parser.parse_args()
    args.results = args.results or args.out
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.results, exist_ok=True)

    try:
        design, files = bench_sources()
        period_ns = design["clocks"][0]["period_ns"]
        source = {"odb": os.path.abspath(args.odb), "parasitics": args.parasitics}
        if args.reuse:
            manifest = json.load(open(need(f"{args.out}/manifest.json")))
            if manifest["source"] != source:
                raise RuntimeError(f"the last measurement was of {manifest['source']}, not {source}")
            windows = manifest["windows"]
        else:
            prepare(args)
            cell_models(args)
            binary = build_simulation(args, (design, files))
            with concurrent.futures.ThreadPoolExecutor(3) as pool:
                jobs = {name: pool.submit(simulate, args, binary, period_ns, name) for name in RUNS}
                windows = {name: job.result() for name, job in jobs.items()}
            with open(f"{args.out}/manifest.json", "w") as handle:
                json.dump({"source": source, "windows": windows}, handle)

        activity_of = {name: name for name in RUNS}
        for pair in args.substitute:
            measured, used = pair.split("=")
            activity_of[measured] = used
            print(f"NOTE {measured} is measured with the activity of {used}")

        domains = read_domains(f"{args.out}/domains.tsv")
        with concurrent.futures.ThreadPoolExecutor(4) as pool:
            sessions = {name: pool.submit(power_session, args, name, f"{args.out}/{activity_of[name]}.vcd")
                        for name in RUNS}
            scans = {name: pool.submit(scan_dump, need(f"{args.out}/{activity_of[name]}.vcd"))
                     for name in RUNS}
            warnings = {name: job.result() for name, job in sessions.items()}
            dumps = {name: job.result() for name, job in scans.items()}
        results = check_runs(args, windows, activity_of, warnings, dumps, domains, period_ns)
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        fail(f"power ratio could not be measured: {error}")
        print("power ratio FAIL")
        return 1

    # REPORT
    def core(sums):
        return sum(sum(parts) for (clock, role), parts in sums.items() if clock == "core_clk" and role in CORE_ROLES)

    full = core(results["workload"][0])
    lines = ["Core-clock standard-cell power at SS from the netlist's own activity",
             "",
             f"{'full mW':>9} {'idle mW':>9} {'ratio':>7} {'quarter mW':>11} {'ratio':>7}"]
    ratio = {name: 100.0 * core(results[name][0]) / full if full > 0 else float("inf") for name in RUNS}
    lines.append(f"{full:9.3f} {core(results['idle'][0]):9.3f} {ratio['idle']:6.1f}% "
                 f"{core(results['quarter'][0]):11.3f} {ratio['quarter']:6.1f}%")
    lines += ["", f"{'run':<9} {'window ns':>19} {'clock':>7} {'gates':>7} {'regs':>7} {'logic':>7} "
                  f"{'leak':>7} {'core':>7} {'fabric':>7} {'none':>6} {'pins %':>7} {'core %':>7}"]
    for name in RUNS:
        sums, total_pct, core_pct = results[name]
        start, end = windows[activity_of[name]]
        part = {role: sum(sums.get(("core_clk", role), [0, 0, 0])) for role in CORE_ROLES}
        leakage = sum(parts[2] for (clock, role), parts in sums.items() if clock == "core_clk" and role in CORE_ROLES)
        fabric = sum(sum(parts) for (clock, role), parts in sums.items() if clock == "fabric_clk")
        other = sum(sum(parts) for (clock, role), parts in sums.items() if clock == "none")
        lines.append(f"{name:<9} {start / 1000:9.1f}-{end / 1000:9.1f} {part['clock']:7.3f} {part['gate']:7.3f} "
                     f"{part['register']:7.3f} {part['logic']:7.3f} {leakage:7.3f} {core(sums):7.3f} "
                     f"{fabric:7.3f} {other:6.3f} {total_pct:7.1f} {core_pct:7.1f}")
    counts = {}
    for master, role, clock, pins in domains.values():
        counts[(role, clock)] = counts.get((role, clock), 0) + 1
    lines += ["", "cells: " + ", ".join(f"{role} {clock} {count}" for (role, clock), count in sorted(counts.items()))]
    report = "\n".join(lines) + "\n"
    print(report)
    with open(f"{args.results}/power_ratio.txt", "w") as handle:
        handle.write(report)

    for name, limit in LIMITS_PCT.items():
        if not ratio[name] <= limit:
            fail(f"{name} ratio {ratio[name]:.1f} % is over {limit:.0f} % of full load")
    print("power ratio " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
