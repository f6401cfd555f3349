#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

from scan_shift import Netlist, compile_and_run, escaped, write_cell_models, write_netlist

RESET_CYCLES = 8
SYNCHRONISERS = ("core_reset.", "fabric_reset.")
RESET_PORTS = {"core_rst_n", "fabric_rst_n", "test_mode"}


# RTL
# Icarus cannot read the RTL's SystemVerilog, so Yosys elaborates it and writes it back as plain
# Verilog processes. An if or case then becomes a multiplexer, which passes X from its select
# instead of taking one branch.
def write_rtl(design, cell_models, macro_models, out_path):
    files = [os.path.join(os.path.dirname(design) or ".", path) for path in json.load(open(design))["files"]]
    blackboxes = " ".join(macro_models + [cell_models])
    script = (f"read_verilog -lib {blackboxes}\n"
              f"read_slang --top ppe --keep-hierarchy --ignore-assertions {' '.join(files)}\n"
              f"hierarchy -check -top ppe\n"
              f"proc\n"
              f"opt_clean\n"
              f"write_verilog -noattr {out_path}\n")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out_path):
        raise RuntimeError(f"yosys could not elaborate the RTL:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return out_path


# CUT RESETS
# A net is part of the reset network when everything behind it is a reset pin, test_mode, a tie
# or a synchroniser flop, and a synchroniser flop is among them.
def reset_network(netlist):
    memo = {}

    def classify(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                memo[current] = (current in RESET_PORTS, False)
                stack.pop()
                continue
            name, pin = driver
            cell, pins = netlist.instances[name]
            if name.startswith(SYNCHRONISERS):
                memo[current] = (True, True)
                stack.pop()
                continue
            if cell.startswith("TIE"):
                memo[current] = (True, False)
                stack.pop()
                continue
            if re.match(r"^(S?DFF|SDF|DHL|DLL|ICG|fake)", cell):
                memo[current] = (False, False)
                stack.pop()
                continue
            inputs = [net for input_pin, net in pins.items() if input_pin != pin and isinstance(net, str)]
            pending = [net for net in inputs if net not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = (all(memo[net][0] for net in inputs), any(memo[net][1] for net in inputs))
            stack.pop()
        return memo[net]

    return lambda net: classify(net) == (True, True)


def reset_connection(netlist, outputs, flop):
    """Find the gate input nearest to the flop's D pin that the reset network drives."""
    is_reset = reset_network(netlist)
    frontier = [netlist.instances[flop][1]["D"]]
    seen = set(frontier)
    for depth in range(6):
        following = []
        for net in frontier:
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            name, output_pin = driver
            cell, pins = netlist.instances[name]
            if re.match(r"^(S?DFF|SDF|fake)", cell):
                continue
            for pin, source in sorted(pins.items()):
                if pin in outputs.get(cell, ()) or not isinstance(source, str):
                    continue
                if is_reset(source):
                    return name, pin, source
                if source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    raise ValueError(f"no reset connection found within six gates of {flop}")


def cut_netlist(netlist_path, outputs, case_path, out_path):
    netlist = Netlist(netlist_path)
    netlist.index(outputs)
    text = open(netlist_path).read()
    cuts = []
    for line in open(case_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "float" or len(words) != 2:
            raise ValueError(f"{case_path}: expected 'float FLOP', found {line.strip()!r}")
        matches = [name for name in netlist.instances if name == words[1] or name.startswith(words[1] + "$")]
        if len(matches) != 1:
            raise ValueError(f"{case_path}: {words[1]} matches {len(matches)} instances")
        gate, pin, net = reset_connection(netlist, outputs, matches[0])
        match = re.search(r"\s" + re.escape(escaped(gate).strip()) + r"\s*\(", text)
        end = text.index(";", match.start())
        statement = re.sub(r"\." + pin + r"\((?:\\\S+\s|[^()])*\)", f".{pin}()", text[match.start():end])
        text = text[:match.start()] + statement + text[end:]
        cuts.append(f"{matches[0]}: {gate} pin {pin} (reset net {net}) left floating")
    with open(out_path, "w") as handle:
        handle.write(text)
    return out_path, cuts


# JUDGEMENT
def read_log(path):
    core, fabric, events = {}, {}, {}
    finished = False
    for line in open(path):
        line = line.strip()
        match = re.match(r"^core (\d+) in_ready (\S) out_valid (\S) in_valid (\S) out_ready (\S)$", line)
        if match:
            core[int(match.group(1))] = match.group(2, 3, 4, 5)
            continue
        match = re.match(r"^fabric (\d+) sideband ([01xz]{16})$", line)
        if match:
            fabric[int(match.group(1))] = match.group(2)
            continue
        match = re.match(r"^EVENT (\w+) ([01]) after \w+ edge (\d+)$", line)
        if match:
            events[(match.group(1), match.group(2))] = int(match.group(3))
            continue
        if line.startswith("RESET DONE"):
            finished = True
    if not finished or len(events) != 4:
        raise RuntimeError(f"{path}: the reset simulation did not finish")
    return core, fabric, events


def judge(core, fabric, events):
    """Return the failures and a one-line summary of what was checked."""
    failures = []
    fall, rise = events[("core_rst_n", "0")], events[("core_rst_n", "1")]
    if rise - fall < RESET_CYCLES:
        failures.append(f"core_rst_n was low for {rise - fall} cycles, the minimum is {RESET_CYCLES}")
    for port, index in (("in_ready", 0), ("out_valid", 1)):
        unknown = [edge for edge, values in sorted(core.items()) if edge >= fall + 2 and values[index] not in "01"]
        if unknown:
            after_minimum = [edge for edge in unknown if edge >= fall + RESET_CYCLES]
            failures.append(f"{port} is {core[unknown[0]][index]} after core edge {unknown[0]} "
                            f"({len(unknown)} edges, {len(after_minimum)} of them after the minimum reset), "
                            f"reset fell after edge {fall}")
        high = [edge for edge, values in sorted(core.items()) if fall + 2 <= edge <= rise + 3 and values[index] == "1"]
        if high:
            failures.append(f"{port} is high after core edge {high[0]}, inside reset")
    transfers_in = sum(1 for values in core.values() if values[0] == "1" and values[2] == "1")
    transfers_out = sum(1 for values in core.values() if values[1] == "1" and values[3] == "1")
    if transfers_in == 0 or transfers_out == 0:
        failures.append(f"the handshakes did not run ({transfers_in} headers in, {transfers_out} out)")

    fall, rise = events[("fabric_rst_n", "0")], events[("fabric_rst_n", "1")]
    if rise - fall < RESET_CYCLES:
        failures.append(f"fabric_rst_n was low for {rise - fall} cycles, the minimum is {RESET_CYCLES}")
    unknown = [edge for edge, bits in sorted(fabric.items()) if edge >= fall + 3 and re.search("[xz]", bits)]
    if unknown:
        failures.append(f"ring_out[527:512] is {fabric[unknown[0]]} after fabric edge {unknown[0]} "
                        f"({len(unknown)} edges), reset fell after edge {fall}")
    nonzero = [edge for edge, bits in sorted(fabric.items()) if fall + 3 <= edge <= rise + 5 and bits != "0" * 16]
    if nonzero:
        failures.append(f"ring_out[527:512] is {fabric[nonzero[0]]} after fabric edge {nonzero[0]}, inside reset")
    summary = (f"{len(core)} core and {len(fabric)} fabric edges, {transfers_in} headers in and {transfers_out} out")
    return failures, summary


def run_case(label, sources, work, cycles, seed):
    log = compile_and_run(sources, "reset_xcheck_tb", work, [f"+cycles={cycles}", f"+seed={seed}"],
                          os.path.join(work, f"reset_xcheck_{label}.log"))
    failures, summary = judge(*read_log(log))
    print(f"{label:<8} {'pass' if not failures else 'FAIL'}  {summary}")
    return [f"{label}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlist and the RTL.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist OpenROAD writes")
    source.add_argument("--netlist", help="netlist to simulate as it is")
    parser.add_argument("--rtl", metavar="DESIGN_JSON", help="also simulate the RTL that this design file lists")
    parser.add_argument("--cut", help="case file of control flops whose reset connection is left floating")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--models", nargs="+", default=sorted(glob.glob("models/*.v")))
    parser.add_argument("--harness", default="tb/checks/reset_xcheck_tb.v")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/checks_sim/reset")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()
    netlist_path = arguments.netlist
    if arguments.odb:
        netlist_path = write_netlist(arguments.odb, os.path.join(arguments.work, "ppe.v"))
    netlist = Netlist(netlist_path)
    cell_sources, outputs = write_cell_models(netlist, arguments.platform, arguments.models, arguments.work)
    if arguments.cut:
        netlist_path, cuts = cut_netlist(netlist_path, outputs, arguments.cut,
                                         os.path.join(arguments.work, "ppe_cut.v"))
        for cut in cuts:
            print(f"cut {cut}")

    failures = run_case("netlist", [arguments.harness, netlist_path] + cell_sources, arguments.work,
                        arguments.cycles, arguments.seed)
    if arguments.rtl:
        rtl = write_rtl(arguments.rtl, cell_sources[1], arguments.models, os.path.join(arguments.work, "rtl.v"))
        failures += run_case("rtl", [arguments.harness, rtl, cell_sources[1]] + arguments.models, arguments.work,
                             arguments.cycles, arguments.seed)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"reset-sim {'PASS' if not failures else 'FAIL'}: {netlist_path}, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset-sim could not run: {error}")
        sys.exit(1)
