#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist_cells  # noqa: E402
import scan_shift  # noqa: E402

FLOP = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
CLOCK_PASS = re.compile(r"^(BUF|CKBUF|HB|ICG)")
SPARE_FLOP = re.compile(r"^spare_g\d\d_dff$")


# DESCRIPTION
def read_description(path):
    chains, flops, unscanned, shift = {}, collections.defaultdict(list), {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "chain" and len(fields) == 6:
                chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "clock": fields[4],
                                          "length": int(fields[5])}
            elif kind == "flop" and len(fields) == 4:
                flops[int(fields[1])].append((int(fields[2]), fields[3]))
            elif kind == "unscanned" and len(fields) == 4:
                unscanned[fields[1]] = (fields[2], fields[3])
            elif kind == "shift" and len(fields) == 5:
                shift.append(fields[1:])
            else:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    return chains, flops, unscanned, shift


# NETLIST
def cut_links(netlist, chains, case_path):
    """A case file names links to cut: "cut CHAIN POSITION" leaves that flop's SI on a net of its own."""
    for line in open(case_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "cut" or len(words) != 3:
            raise ValueError(f"{case_path}: cannot read {line.strip()!r}")
        chain, position = int(words[1]), int(words[2])
        name = dict(chains[chain])[position]
        netlist.instances[name][1]["SI"] = f"scan_cut_{chain}_{position}"


def clock_of(netlist, name):
    net = netlist.instances[name][1].get("CLK")
    for _ in range(64):
        if net in netlist.ports:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell, pins = netlist.instances[driver[0]]
        if not CLOCK_PASS.match(cell):
            return None
        net = pins.get("CLK", pins.get("A"))
    return None


# A spare flop may be listed on no clock when its CLK and D are on tie cells and its QN is open.
def held_spare(netlist, name):
    pins = netlist.instances[name][1]
    for pin in ("CLK", "D"):
        driver = netlist.drivers.get(pins.get(pin))
        if driver is None or not netlist.instances[driver[0]][0].startswith("TIE"):
            return False
    return SPARE_FLOP.match(name) is not None and "QN" not in pins


def main():
    parser = argparse.ArgumentParser(description="Hold the scan description to the netlist: every chain's ports, "
                                                 "clock, length and flop order, and the flops left off.")
    parser.add_argument("description")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's and the macros' Liberty files")
    parser.add_argument("--cut", help="case file of links to cut in the netlist before the check")
    arguments = parser.parse_args()

    failures = []
    try:
        chains, flops, unscanned, shift = read_description(arguments.description)
        outputs = check_netlist_cells.liberty_cells(arguments.liberty)
        netlist = scan_shift.Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}\ncheck_scan_description: FAIL (the inputs cannot be read)")
    if not chains:
        failures.append(f"{arguments.description} describes no chain")
    if not shift:
        failures.append(f"{arguments.description} gives no shift protocol")

    # Description against itself
    orders = {}
    for chain, row in sorted(chains.items()):
        rows = sorted(flops.get(chain, []))
        if [position for position, _ in rows] != list(range(len(rows))):
            failures.append(f"chain {chain}: flop positions have gaps or repeats")
        if len(rows) != row["length"]:
            failures.append(f"chain {chain}: length {row['length']} but {len(rows)} flops listed")
        if (row["in"], row["out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            failures.append(f"chain {chain}: runs from {row['in']} to {row['out']}, the netlist's chain ends "
                            f"at scan_in[{chain}] and scan_out[{chain}]")
        orders[chain] = [name for _, name in rows]
    for chain in set(flops) - set(chains):
        failures.append(f"flops listed for chain {chain}, which is not described")

    # Description against the netlist
    if arguments.cut:
        cut_links(netlist, {chain: list(enumerate(order)) for chain, order in orders.items()}, arguments.cut)
    netlist.index({cell: pins for cell, pins in outputs.items()})
    traced = scan_shift.trace_chains(netlist, {chain: (orders[chain], chains[chain]["clock"]) for chain in chains})
    for chain, result in sorted(traced.items()):
        for problem in result["problems"]:
            failures.append(f"chain {chain}: {problem}")
        wrong = [name for name in orders[chain] if name in netlist.instances
                 and clock_of(netlist, name) != chains[chain]["clock"]]
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} flops not clocked by {chains[chain]['clock']} "
                            f"(first {wrong[0]}, {clock_of(netlist, wrong[0])})")
        print(f"chain {chain}: {result['traced']} flops traced from scan_in[{chain}], {chains[chain]['length']} "
              f"described, {chains[chain]['clock']}")

    on_chains = {name for order in orders.values() for name in order}
    every_flop = {name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)}
    for name in sorted(every_flop - on_chains - set(unscanned)):
        failures.append(f"{name} is on no chain and not listed as left off")
    for name, (clock, reason) in sorted(unscanned.items()):
        if name not in every_flop:
            failures.append(f"{name} is listed as left off but is no flop of the netlist")
        elif name in on_chains:
            failures.append(f"{name} is listed as left off and on a chain")
        elif clock == "none":
            if not held_spare(netlist, name):
                failures.append(f"{name} is listed on no clock, which only a spare flop with CLK and D on tie "
                                f"cells and QN open may be")
        elif clock_of(netlist, name) != clock:
            failures.append(f"{name} is listed on {clock} but clocked by {clock_of(netlist, name)}")
        if not reason.strip():
            failures.append(f"{name} is left off without a reason")
    print(f"{len(on_chains)} flops on {len(chains)} chains, {len(unscanned)} left off, {len(every_flop)} flops "
          f"in the netlist")

    for message in failures:
        print(f"FAIL {message}")
    print(f"check_scan_description: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
