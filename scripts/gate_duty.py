#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

RUNS = ("idle", "quarter", "workload")
SCOPE = "ppe_power_tb.tb.dut"
GATE_CELL = "ICGx1_ASAP7_75t_R"
CORE_CLOCK = "core_clk"
STUBS = """module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
  output [127:0] rd_out); endmodule
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in,
  output [63:0] rd_out); endmodule
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in); endmodule
"""
TRACE_CONFIG = """`verilator_config
tracing_off -scope "*"
tracing_on -scope "*gate"
"""


class Fault(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        tail = open(log).read().splitlines()[-10:]
        raise Fault(f"{command[0]} exited with {status} ({log}):\n" + "\n".join(tail))


# FLOPS BEHIND EACH GATE
def elaborate(work, design):
    files = [os.path.abspath(path) for path in design["files"]]
    with open(f"{work}/stubs.v", "w") as handle:
        handle.write(STUBS)
    netlist = f"{work}/netlist.json"
    script = (f"read_verilog -lib {work}/stubs.v; read_slang --top {design['top']} --ignore-assertions "
              + " ".join(files) + f"; hierarchy -top {design['top']}; proc; flatten; memory; opt_clean; "
              f"write_json {netlist}")
    run(["yosys", "-q", "-p", script], f"{work}/yosys.log")
    return netlist


def gate_flops(netlist, top):
    module = json.load(open(netlist))["modules"].get(top)
    if module is None:
        raise Fault(f"{netlist} holds no module {top}")
    ports = module["ports"]
    if CORE_CLOCK not in ports:
        raise Fault(f"{netlist}: {top} has no {CORE_CLOCK} port")
    core_bit = ports[CORE_CLOCK]["bits"][0]
    gates = {}
    by_clock = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            instance = name.rsplit(".", 1)[0]
            gates[instance] = {"clock": cell["connections"]["CLK"][0], "flops": 0}
            by_clock[cell["connections"]["GCLK"][0]] = instance
    if not gates:
        raise Fault(f"{netlist} holds no {GATE_CELL}")
    ungated = 0
    other = 0
    for name, cell in module["cells"].items():
        if not re.match(r"\$(a|s|al)?dffe?$", cell["type"]):
            continue
        width = int(cell["parameters"]["WIDTH"], 2)
        clock = cell["connections"]["CLK"][0]
        if clock in by_clock:
            gates[by_clock[clock]]["flops"] += width
        elif clock == core_bit:
            ungated += width
        else:
            other += width
    for instance, gate in gates.items():
        parent = by_clock.get(gate["clock"])
        if gate["clock"] != core_bit and parent is None:
            raise Fault(f"gate {instance} is clocked by neither {CORE_CLOCK} nor another gate")
        gate["parent"] = parent
    return gates, ungated, other


# SIMULATION
def build(work, design):
    with open(f"{work}/trace.vlt", "w") as handle:
        handle.write(TRACE_CONFIG)
    models = [f"models/{name}.v" for name in design["macros"]]
    files = (design["files"][:1] + ["tests/unit/ICGx1_ASAP7_75t_R.sv"] + models + design["files"][1:]
             + design["bench"]["files"] + ["checks/power_tb.sv"])
    run(["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", design["bench"].get("timescale") or "1ns/1ps", "-j", "4", "--top-module", "ppe_power_tb",
         "-Mdir", f"{work}/sim", "-o", "ppe_gate_sim", f"{work}/trace.vlt"]
        + [os.path.abspath(path) for path in files], f"{work}/build.log")
    return f"{work}/sim/ppe_gate_sim"


def simulate(work, binary, period_ns, name):
    plusargs = [f"+test={name}", f"+period_ns={period_ns}"]
    log = f"{work}/{name}.log"
    run([binary] + plusargs, log)
    text = open(log).read()
    if "BENCH PASS" not in text.splitlines():
        raise Fault(f"test={name} did not pass ({log})")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.M))
    try:
        window = [round(float(figures[f"{name}_{edge}_ns"]) * 1000) for edge in ("start", "end")]
    except KeyError as error:
        raise Fault(f"test={name} printed no FIGURE {error.args[0]} ({log})")
    dump = f"{work}/{name}.vcd"
    run([binary] + plusargs + [f"+power_from_ps={window[0]}", f"+power_to_ps={window[1]}",
                               f"+power_dump={dump}"], f"{work}/{name}.dump.log")
    return dump, window


# DUMP
# Every gate's output is counted in rising edges against the core clock, which a gate that
# the core clock drives carries as its input.
def read_dump(path, gates, window, root_gate):
    codes = {}
    scope = []
    wanted = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$enddefinitions":
                break
            if parts[0] == "$scope":
                scope.append(parts[2])
            elif parts[0] == "$upscope":
                if not scope:
                    raise Fault(f"{path}: $upscope without a scope")
                scope.pop()
            elif parts[0] == "$var":
                if len(parts) < 6:
                    raise Fault(f"{path}: unreadable declaration: {line.strip()}")
                path_name = ".".join(scope)
                if not path_name.startswith(SCOPE + "."):
                    continue
                instance = path_name[len(SCOPE) + 1:]
                signal = parts[4]
                if instance in gates and signal == "gated_clk":
                    wanted[parts[3]] = instance
                    codes[instance] = parts[3]
                elif instance == root_gate and signal == "clk":
                    wanted[parts[3]] = CORE_CLOCK
                    codes[CORE_CLOCK] = parts[3]
        else:
            raise Fault(f"{path} ends before $enddefinitions")

        missing = sorted(set(gates) - set(codes))
        if missing:
            raise Fault(f"{path} lacks the output of {len(missing)} gates, first {missing[0]}")
        if CORE_CLOCK not in codes:
            raise Fault(f"{path} lacks the clock input of {root_gate}")

        value = {code: None for code in wanted}
        rises = {code: 0 for code in wanted}
        first = last = None
        for number, line in enumerate(handle):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                if not line[1:].isdigit():
                    raise Fault(f"{path}: unreadable time {line}")
                last = int(line[1:])
                if first is None:
                    first = last
                continue
            if head in "01xz":
                code = line[1:]
            elif head in "br":
                fields = line.split()
                if len(fields) != 2:
                    raise Fault(f"{path}: unreadable value change {line}")
                continue
            else:
                raise Fault(f"{path}: unreadable value change {line}")
            if code not in value:
                continue
            if head == "1" and value[code] == "0":
                rises[code] += 1
            value[code] = head
    if first is None:
        raise Fault(f"{path} holds no value changes")
    if first != window[0] or last is None or last < window[1] - 1000:
        raise Fault(f"{path} covers {first} to {last} ps, the window is {window[0]} to {window[1]} ps")
    cycles = rises[codes[CORE_CLOCK]]
    if cycles == 0:
        raise Fault(f"{path}: the core clock never rises")
    duty = {}
    for instance in gates:
        count = rises[codes[instance]]
        if count > cycles:
            raise Fault(f"{path}: {instance} rises {count} times in {cycles} core cycles")
        duty[instance] = count / cycles
    for instance, gate in gates.items():
        parent = gate["parent"]
        if parent is not None and duty[instance] > duty[parent]:
            raise Fault(f"{path}: {instance} rises more often than its parent gate {parent}")
    return duty, cycles


# GROUPS
def group_of(instance):
    return re.sub(r"\[\d+\]", "[*]", instance)


def table(gates, ungated, duties, cycles):
    groups = {}
    for instance, gate in gates.items():
        group = groups.setdefault(group_of(instance), {"gates": 0, "flops": 0, "weighted": {run: 0.0 for run in RUNS}})
        group["gates"] += 1
        group["flops"] += gate["flops"]
        for run in RUNS:
            group["weighted"][run] += gate["flops"] * duties[run][instance]
    lines = [f"{'gate group':<48} {'gates':>5} {'flops':>6} " + " ".join(f"{run:>9}" for run in RUNS)
             + f" {'q/full':>7}"]
    total = {run: float(ungated) for run in RUNS}
    flops = ungated
    rows = []
    for name, group in groups.items():
        if group["flops"] == 0:
            continue
        flops += group["flops"]
        duty = {run: group["weighted"][run] / group["flops"] for run in RUNS}
        for run in RUNS:
            total[run] += group["weighted"][run]
        rows.append((name, group["gates"], group["flops"], duty))
    for name, count, weight, duty in sorted(rows, key=lambda row: -row[2] * row[3]["quarter"]):
        ratio = duty["quarter"] / duty["workload"] if duty["workload"] > 0 else float("inf")
        lines.append(f"{name:<48} {count:5d} {weight:6d} " + " ".join(f"{100 * duty[run]:8.1f}%" for run in RUNS)
                     + f" {ratio:7.2f}")
    lines.append(f"{'ungated core_clk flops':<48} {'':5} {ungated:6d} " + " ".join(f"{100.0:8.1f}%" for _ in RUNS))
    lines.append(f"{'all core_clk flops':<48} {'':5} {flops:6d} "
                 + " ".join(f"{100 * total[run] / flops:8.1f}%" for run in RUNS)
                 + f" {total['quarter'] / total['workload']:7.2f}")
    lines.append("")
    lines.append("cycles in each window: " + ", ".join(f"{run} {cycles[run]}" for run in RUNS))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Flop-weighted enable duty of every core clock gate in the RTL "
                                                 "simulation of the idle, quarter-load and full-load runs.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="Yosys JSON of the design, instead of elaborating it")
    parser.add_argument("--dump", action="append", default=[], metavar="RUN=VCD:FROM:TO",
                        help="a run's dump and window in ps, instead of simulating it")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        design = json.load(open(args.design))
        netlist = args.netlist or elaborate(args.work, design)
        gates, ungated, other = gate_flops(netlist, design["top"])
        roots = sorted(name for name, gate in gates.items() if gate["parent"] is None)
        if not roots:
            raise Fault("no gate is driven by the core clock")
        given = {}
        for item in args.dump:
            match = re.fullmatch(r"(\w+)=(.+):(\d+):(\d+)", item)
            if not match or match.group(1) not in RUNS:
                raise Fault(f"--dump {item} is not RUN=VCD:FROM:TO with RUN one of {', '.join(RUNS)}")
            given[match.group(1)] = (match.group(2), [int(match.group(3)), int(match.group(4))])
        if given and set(given) != set(RUNS):
            raise Fault(f"--dump gives {', '.join(sorted(given))}, all of {', '.join(RUNS)} are needed")
        if not given:
            binary = build(args.work, design)
            period_ns = design["clocks"][0]["period_ns"]
            given = {run: simulate(args.work, binary, period_ns, run) for run in RUNS}
        duties = {}
        cycles = {}
        for run in RUNS:
            path, window = given[run]
            duties[run], cycles[run] = read_dump(path, gates, window, roots[0])
    except (Fault, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL gate duty could not be measured: {error}")
        return 1

    report = table(gates, ungated, duties, cycles)
    report += f"flops on other clocks: {other}\n"
    print(report, end="")
    with open(f"{args.work}/gate_duty.txt", "w") as handle:
        handle.write(report)
    with open(f"{args.work}/gate_duty.json", "w") as handle:
        json.dump({"flops": {name: gate["flops"] for name, gate in gates.items()}, "ungated": ungated,
                   "duty": duties, "cycles": cycles}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
