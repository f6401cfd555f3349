#!/usr/bin/env python3
import argparse
import fcntl
import glob
import json
import os
import re
import subprocess
import sys
import time

from scan_shift import Netlist, clock_gate_cells, clock_gate_model, liberty_files, write_cell_models, write_netlist

# Power of one macro enabled in every cycle and when disabled, from the specification's section
# SRAM power.
ENABLED_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 2.0, "fakeregfile_128x64": 2.0}
DISABLED_MW = 0.1

# Pins that enable a macro, as the models use them: a fakeram does nothing without ce_in.
ENABLE_PINS = {"fakeram_256x128": ("ce_in", "we_in"), "fakeram_256x64": ("ce_in", "we_in"),
               "fakeregfile_128x64": ("ren_in", "wen_in")}
PIN_SUFFIX = {"ce_in": "ce", "we_in": "we", "ren_in": "ren", "wen_in": "wen"}


# BUILD
def macro_instances(design, clock_gates, models):
    """List (instance path, macro) for every SRAM macro that the elaborated RTL holds."""
    files = [os.path.join(os.path.dirname(design) or ".", path) for path in json.load(open(design))["files"]]
    listing = os.path.join(os.path.dirname(clock_gates), "macros")
    script = f"read_verilog -lib {' '.join(models)} {clock_gates}\n"
    script += f"read_slang --top ppe --keep-hierarchy --ignore-assertions {' '.join(files)}\n"
    script += "hierarchy -top ppe\n"
    for macro in ENABLE_PINS:
        script += f"tee -q -a {listing}.{macro} select -list t:{macro}\n"
    for stale in glob.glob(listing + ".*"):
        os.remove(stale)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys could not elaborate the RTL:\n{result.stderr[-2000:]}")
    instances = []
    for macro in ENABLE_PINS:
        path = f"{listing}.{macro}"
        if not os.path.isfile(path):
            continue
        for line in open(path):
            match = re.match(r"^\S+?\$ppe\.(\S+)/(\S+)$", line.strip())
            if match:
                instances.append((f"{match.group(1)}.{match.group(2)}", macro))
        os.remove(path)
    return sorted(instances)


def read_taps(harness):
    """Map each enable wire of the wrapper to its macro instance and pin."""
    taps = {}
    for name, path, pin in re.findall(r"wire\s+(\w+)\s*=\s*bench\.dut\.(\S+)\.(\w+)\s*;", open(harness).read()):
        taps[name] = (path, pin)
    return taps


def write_clock_gates(platform, work):
    path = os.path.join(work, "clock_gates.v")
    text = "".join(clock_gate_model(name, roles) for name, roles in clock_gate_cells(liberty_files(platform)).items())
    if not os.path.isfile(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)
    return path


# The netlist is flat, so each tap names its macro by the escaped instance name.
def netlist_wrapper(harness, out_path):
    text = re.sub(r"bench\.dut\.(\S+)\.(\w+)\s*;", lambda match: f"bench.dut.\\{match.group(1)} .{match.group(2)};",
                  open(harness).read())
    if not os.path.isfile(out_path) or open(out_path).read() != text:
        with open(out_path, "w") as handle:
            handle.write(text)
    return out_path


def verilate(sources, work, jobs, timescale):
    # Only the wrapper's own wires are traced, which keeps the workload's dump to a few megabytes.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-depth", "1", "--no-trace-params",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", timescale, "-j", str(jobs),
               "--top-module", "sram_activity_top", "-Mdir", os.path.join(work, "obj"), "-o", "sram_activity"]
    command += sources
    binary = os.path.join(work, "obj", "sram_activity")
    recorded = os.path.join(work, "obj", "command.txt")

    # Runs started together share one build.
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "build.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        newest = max(os.path.getmtime(path) for path in sources)
        if os.path.isfile(binary) and os.path.getmtime(binary) > newest and os.path.isfile(recorded) \
                and open(recorded).read() == " ".join(command):
            return binary
        with open(os.path.join(work, "build.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(binary):
            raise RuntimeError(f"verilator failed, see {os.path.join(work, 'build.log')}")
        with open(recorded, "w") as handle:
            handle.write(" ".join(command))
    return binary


def run_bench(binary, test, work, window):
    dump = os.path.join(work, f"{test}.vcd")
    log = os.path.join(work, f"{test}.log")
    with open(log, "w") as handle:
        result = subprocess.run([binary, f"+test={test}", f"+dump={dump}"], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=600)
    lines = open(log).read().splitlines()
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    if result.returncode != 0 or not printed or printed[-1].strip() != "BENCH PASS":
        raise RuntimeError(f"bench run test={test} did not pass, see {log}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", "\n".join(lines), re.M))
    try:
        start, end = float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"])
    except KeyError:
        raise RuntimeError(f"bench run test={test} printed no {window}_start_ns and {window}_end_ns")
    return dump, start, end


# DUMPS
def read_vcd(path):
    """Return the names behind each code, the scale in ps and the blocks of (time, changes)."""
    names = {}
    blocks = []
    text = open(path).read()
    header, _, body = text.partition("$enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs|us)\s+\$end", header)
    if not match:
        raise ValueError(f"{path}: no timescale")
    scale = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
    for code, name in re.findall(r"\$var\s+\S+\s+1\s+(\S+)\s+(\w+)", header):
        names.setdefault(code, []).append(name)
    current = None
    for token in body.split("\n")[1:]:
        token = token.strip()
        if not token or token.startswith("$"):
            continue
        if token[0] == "#":
            current = (int(token[1:]) * scale, [])
            blocks.append(current)
        elif token[0] in "01xzXZ" and current is not None:
            current[1].append((token[1:], token[0].lower()))
        elif token[0] in "01xzXZ":
            blocks.append((0, [(token[1:], token[0].lower())]))
            current = blocks[-1]
    return names, blocks


def write_vcd(path, source, blocks):
    header = open(source).read().partition("$enddefinitions")[0]
    with open(path, "w") as handle:
        handle.write(header + "$enddefinitions $end\n")
        for when, changes in blocks:
            handle.write(f"#{when}\n")
            for code, value in changes:
                handle.write(f"{value}{code}\n")


def sample_edges(names, blocks):
    """Values of every traced wire just before each rising edge of core_clk, with the edge's time."""
    code_of = {name: code for code, aliases in names.items() for name in aliases}
    if "core_clk" not in code_of:
        raise ValueError("the dump has no core_clk")
    clock = code_of["core_clk"]
    state = {}
    samples = []
    for when, changes in blocks:
        for code, value in changes:
            if code == clock and value == "1" and state.get(clock) == "0":
                samples.append((when, {name: state.get(code_of[name], "x") for name in code_of}))
                break
        for code, value in changes:
            state[code] = value
    return samples


# INJECTION
# A case line "pulse WIRE CYCLES" raises that wrapper wire for one cycle, CYCLES core edges into the
# idle window.
def inject(dump, start_ns, case, out_path):
    names, blocks = read_vcd(dump)
    code_of = {name: code for code, aliases in names.items() for name in aliases}
    edges = [when for when, values in sample_edges(names, blocks)]
    for line in open(case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "pulse" or len(words) != 3 or words[1] not in code_of:
            raise ValueError(f"{case}: expected 'pulse WIRE CYCLES' with a traced wire, found {line.strip()!r}")
        later = [when for when in edges if when >= start_ns * 1000]
        rise, fall = later[int(words[2])] + 1, later[int(words[2]) + 1] + 1
        blocks += [(rise, [(code_of[words[1]], "1")]), (fall, [(code_of[words[1]], "0")])]
    blocks.sort(key=lambda block: block[0])
    write_vcd(out_path, dump, blocks)
    return out_path


# JUDGEMENT
def enabled(values, wire_prefix, macro):
    first, second = (values.get(f"{wire_prefix}_{PIN_SUFFIX[pin]}", "x") for pin in ENABLE_PINS[macro])
    if macro.startswith("fakeram"):
        return first, ("1" if first == "1" and second == "0" else "0"), ("1" if first == "1" and second == "1" else "0")
    either = "1" if "1" in (first, second) else ("0" if first == second == "0" else "x")
    return either, first, second


def idle_check(dump, start_ns, end_ns, macros):
    failures = []
    samples = [(when, values) for when, values in sample_edges(*read_vcd(dump))
               if start_ns * 1000 <= when < end_ns * 1000]
    if len(samples) < 1000:
        failures.append(f"only {len(samples)} core cycles in the idle window {start_ns} to {end_ns} ns")
    busy = [when for when, values in samples if values["core_rst_n"] != "1" or values["in_valid"] != "0"
            or values["out_valid"] != "0"]
    if busy:
        failures.append(f"the ports are not idle at {busy[0] / 1000:.3f} ns ({len(busy)} cycles), "
                        f"so the window is not an idle one")
    for wire_prefix, (path, macro) in sorted(macros.items()):
        hits = [when for when, values in samples if enabled(values, wire_prefix, macro)[0] != "0"]
        if hits:
            failures.append(f"{path} ({macro}) is enabled in {len(hits)} idle cycles, first at "
                            f"{hits[0] / 1000:.3f} ns")
    return failures, len(samples)


def duty(dump, start_ns, end_ns, macros):
    samples = [values for when, values in sample_edges(*read_vcd(dump)) if start_ns * 1000 <= when < end_ns * 1000]
    if not samples:
        raise RuntimeError(f"no core cycles in the workload window {start_ns} to {end_ns} ns")
    rows = []
    for wire_prefix, (path, macro) in sorted(macros.items(), key=lambda item: item[1]):
        counts = [0, 0, 0]
        for values in samples:
            for index, value in enumerate(enabled(values, wire_prefix, macro)):
                if value not in "01":
                    raise RuntimeError(f"{path} has an unknown enable in the workload window")
                counts[index] += value == "1"
        fraction = counts[0] / len(samples)
        power = ENABLED_MW[macro] * fraction + DISABLED_MW * (1 - fraction)
        rows.append((path, macro, len(samples), counts[1], counts[2], counts[0], fraction, power))
    return rows


def print_duty(level, rows):
    print(f"{level} duty in the workload window, {rows[0][2]} core cycles")
    print(f"  {'instance':<40}  {'macro':<18}  {'read':>6}  {'write':>6}  {'duty':>6}  {'mW':>6}")
    for path, macro, total, reads, writes, count, fraction, power in rows:
        print(f"  {path:<40}  {macro:<18}  {reads / total:>6.3f}  {writes / total:>6.3f}  {fraction:>6.3f}  "
              f"{power:>6.3f}")
    print(f"  {len(rows)} macros together {sum(row[7] for row in rows):.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="SRAM enables in the idle run and their duty in the workload run.")
    netlist_source = parser.add_mutually_exclusive_group()
    netlist_source.add_argument("--odb", help="also simulate the netlist that OpenROAD writes from this database")
    netlist_source.add_argument("--netlist", help="also simulate this netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--harness", default="tb/checks/sram_activity_top.sv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--models", nargs="+", default=sorted(glob.glob("models/*.v")))
    parser.add_argument("--inject", help="case file of enable pulses added to the idle dumps")
    parser.add_argument("--idle-only", action="store_true", help="skip the workload run and its duty")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", default="build/checks_sim/sram", help="folder of the Verilator builds")
    parser.add_argument("--runs", help="folder of the runs' logs and dumps, by default the builds'")
    parser.add_argument("--duty", default="build/checks_sim/sram_duty.tsv")
    arguments = parser.parse_args()

    runs = arguments.runs or arguments.work
    started = time.time()
    design = json.load(open(arguments.design))
    root = os.path.dirname(arguments.design) or "."
    rtl_files = [os.path.join(root, path) for path in design["files"]]
    bench_files = [os.path.join(root, path) for path in design["bench"]["files"]]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    os.makedirs(arguments.work, exist_ok=True)
    clock_gates = write_clock_gates(arguments.platform, arguments.work)

    # Every macro of the RTL must have its enables traced.
    failures = []
    taps = read_taps(arguments.harness)
    macros = {}
    instances = macro_instances(arguments.design, clock_gates, arguments.models)
    for path, macro in instances:
        prefixes = {name.rsplit("_", 1)[0] for name, (tapped, pin) in taps.items() if tapped == path}
        pins = {pin for name, (tapped, pin) in taps.items() if tapped == path}
        if len(prefixes) != 1 or pins != set(ENABLE_PINS[macro]):
            failures.append(f"{path} ({macro}): the wrapper traces {sorted(pins) or 'no'} pins, "
                            f"expected {' and '.join(ENABLE_PINS[macro])}")
            continue
        macros[prefixes.pop()] = (path, macro)
    if not macros:
        failures.append("no SRAM macro found in the RTL")

    # BUILDS
    levels = [("rtl", verilate(rtl_files + arguments.models + [clock_gates] + bench_files + [arguments.harness],
                               os.path.join(arguments.work, "rtl"), arguments.jobs, timescale))]
    if arguments.odb or arguments.netlist:
        work = os.path.join(arguments.work, "netlist")
        os.makedirs(work, exist_ok=True)
        netlist_path = arguments.netlist or write_netlist(arguments.odb, os.path.join(work, "ppe.v"))
        netlist = Netlist(netlist_path)
        placed = sorted((name, cell) for name, (cell, pins) in netlist.instances.items() if cell in ENABLE_PINS)
        if placed != sorted(instances):
            failures.append(f"the netlist's macros {placed} differ from the RTL's {sorted(instances)}")
        cell_sources, _ = write_cell_models(netlist, arguments.platform, arguments.models, work)
        packages = [path for path in rtl_files if re.search(r"^\s*package\s", open(path).read(), re.M)]
        wrapper = netlist_wrapper(arguments.harness, os.path.join(work, "sram_activity_top.sv"))
        levels.append(("netlist", verilate(packages + [netlist_path] + cell_sources + bench_files + [wrapper],
                                           work, arguments.jobs, timescale)))

    # IDLE WINDOW
    for level, binary in levels:
        level_runs = os.path.join(runs, level)
        os.makedirs(level_runs, exist_ok=True)
        dump, start_ns, end_ns = run_bench(binary, "idle", level_runs, "idle")
        if arguments.inject:
            dump = inject(dump, start_ns, arguments.inject, os.path.join(level_runs, "idle_injected.vcd"))
        idle_failures, cycles = idle_check(dump, start_ns, end_ns, macros)
        failures += [f"{level}: {failure}" for failure in idle_failures]
        print(f"{level} idle window {start_ns:.3f} to {end_ns:.3f} ns, {cycles} core cycles, {len(macros)} macros, "
              f"{'none enabled' if not idle_failures else 'FAIL'}")

    # WORKLOAD DUTY
    # The RTL's duty goes to the table, and the netlist's must match it cycle for cycle.
    if not arguments.idle_only:
        duties = {}
        for level, binary in levels:
            dump, start_ns, end_ns = run_bench(binary, "workload", os.path.join(runs, level), "workload")
            duties[level] = duty(dump, start_ns, end_ns, macros)
            print_duty(level, duties[level])
        with open(arguments.duty, "w") as handle:
            handle.write("instance\tmacro\tcycles\tread_cycles\twrite_cycles\tenabled_cycles\tduty\tpower_mw\n")
            for path, macro, total, reads, writes, count, fraction, power in duties["rtl"]:
                handle.write(f"{path}\t{macro}\t{total}\t{reads}\t{writes}\t{count}\t{fraction:.4f}\t{power:.3f}\n")
        print(f"duty written to {arguments.duty}")
        if "netlist" in duties:
            for rtl_row, netlist_row in zip(duties["rtl"], duties["netlist"]):
                if rtl_row[2:6] != netlist_row[2:6]:
                    failures.append(f"netlist: {rtl_row[0]} has {netlist_row[5]} enabled cycles in the workload "
                                    f"window, the RTL {rtl_row[5]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"sram-idle {'PASS' if not failures else 'FAIL'}: {' and '.join(level for level, binary in levels)}, "
          f"{time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL sram-idle could not run: {error}")
        sys.exit(1)
