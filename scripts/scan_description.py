#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database API lives inside OpenROAD's own interpreter.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

FLOP = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
# Flops that stay off the chains, by the module that holds them
UNSCANNED_MODULES = {
    "ppe_reset_sync": "reset synchroniser, bypassed by test_mode. A scanned first stage would capture the "
                      "asynchronous pin.",
}
# Spare flops, by instance name, stay off the chains with their inputs held
SPARE_FLOP = re.compile(r"^spare_g\d\d_dff$")
SPARE_REASON = "spare flop for metal-only fixes, with D and CLK on tie cells and QN open"
HELD_PINS = (
    ("core_rst_n", 1, "test_mode bypasses the synchronisers, so the pin acts on the core flops directly"),
    ("fabric_rst_n", 1, "test_mode bypasses the synchronisers, so the pin acts on the ring flops directly"),
)


def plain(name):
    return name.replace("\\", "")


# CHAINS AND HIERARCHY
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"scan_description: {path}:{number}: expected chain, position, instance and clock")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), fields[3]))
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            sys.exit(f"scan_description: {path}: chain {chain} has gaps or repeats in its positions")
        if len({row[2] for row in rows}) != 1:
            sys.exit(f"scan_description: {path}: chain {chain} mixes clocks")
    return chains


def read_hierarchy(path):
    paths = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2:
                paths.append((plain(fields[0]), fields[1]))
    return sorted(paths, key=lambda item: -len(item[0]))


def module_of(name, hierarchy):
    for path, module in hierarchy:
        if name.startswith(path + "."):
            return module
    return None


# SHIFT PROTOCOL
def shift_protocol(shift_sdc, scan_sdc):
    text = open(shift_sdc).read()
    periods = {clock: float(value) for clock, value in
               re.findall(r"^set (core|fabric)_period ([\d.]+)", text, re.M)}
    cases = re.findall(r"^set_case_analysis (\d) \[get_ports (\w+)\]", text, re.M)
    share = re.search(r"expr \{([\d.]+) \* \$period\}", open(scan_sdc).read())
    if set(periods) != {"core", "fabric"} or not cases or not share:
        sys.exit(f"scan_description: cannot read the shift periods, case values or tester share from "
                 f"{shift_sdc} and {scan_sdc}")
    rows = [("case", port, value, "set for the whole shift") for value, port in cases]
    for clock, period in sorted(periods.items()):
        rows.append(("clock", f"{clock}_clk", f"{period / 1000:g} ns",
                     f"{1e6 / period:g} MHz shift, scan_in and scan_out delays "
                     f"{float(share.group(1)) * period / 1000:g} ns on this clock's chains"))
    rows += [("hold", pin, str(value), reason) for pin, value, reason in HELD_PINS]
    return rows


# CLOCK OF A FLOP
# Back from the clock pin through buffers and clock gates to a port.
def flop_clock(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        gate = drivers[0].getInst()
        iterm = gate.findITerm("CLK") or gate.findITerm("A")
    return None


# SPARE FLOPS
def tie_driven(iterm):
    net = iterm.getNet() if iterm else None
    if net is None:
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE")


def spare_flop_problem(inst):
    for pin in ("CLK", "D"):
        if not tie_driven(inst.findITerm(pin)):
            return f"its {pin} is not on a tie cell"
    output = inst.findITerm("QN")
    if output is None or output.getNet() is not None:
        return "its QN is connected"
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the scan description of the routed database: chains, "
                                                 "the flops left off them and the shift protocol.")
    parser.add_argument("odb")
    parser.add_argument("--chains", required=True, help="chains recorded by the flow after reordering")
    parser.add_argument("--hierarchy", required=True, help="module path of each instance from synthesis")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("SHIFT_SDC", "SCAN_SDC"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.chains, arguments.hierarchy, *arguments.sdc):
        if not os.path.isfile(path):
            sys.exit(f"scan_description: no file {path}")
    database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    if database is None or database.getChip() is None:
        sys.exit(f"scan_description: cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    chains = read_chains(arguments.chains)
    hierarchy = read_hierarchy(arguments.hierarchy)
    protocol = shift_protocol(*arguments.sdc)

    failures = []
    flops = {plain(inst.getName()): inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())}
    on_chains = set()
    for chain, rows in sorted(chains.items()):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if block.findBTerm(port) is None:
                failures.append(f"chain {chain}: the database has no port {port}")
        for _, name, _ in rows:
            inst = flops.get(name)
            if inst is None or not SCAN_FLOP.match(inst.getMaster().getName()):
                failures.append(f"chain {chain}: {name} is no scan flop of the database")
            on_chains.add(name)

    unscanned = []
    for name in sorted(set(flops) - on_chains):
        if SPARE_FLOP.match(name):
            problem = spare_flop_problem(flops[name])
            if problem:
                failures.append(f"{name} is a spare flop, but {problem}")
            else:
                unscanned.append((name, "none", SPARE_REASON))
            continue
        module = module_of(name, hierarchy)
        reason = UNSCANNED_MODULES.get(module)
        if reason is None:
            failures.append(f"{name} ({flops[name].getMaster().getName()}, in {module or 'the top'}) is on no "
                            f"chain and has no known reason")
            continue
        unscanned.append((name, flop_clock(flops[name]) or "unknown", f"{module} {reason}"))

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)

    with open(arguments.out, "w") as handle:
        handle.write(f"# Scan description of {block.getName()}, written by scripts/scan_description.py from "
                     f"{arguments.chains} and the database. Records: chain (number, scan input, scan output, "
                     f"clock, length), flop (chain, position from scan_in, instance), unscanned (instance, "
                     f"clock, reason) and shift (kind, pin, value, note).\n")
        for chain, rows in sorted(chains.items()):
            handle.write(f"chain\t{chain}\tscan_in[{chain}]\tscan_out[{chain}]\t{rows[0][2]}\t{len(rows)}\n")
        for chain, rows in sorted(chains.items()):
            for position, name, _ in rows:
                handle.write(f"flop\t{chain}\t{position}\t{name}\n")
        for row in unscanned:
            handle.write("unscanned\t" + "\t".join(row) + "\n")
        for row in protocol:
            handle.write("shift\t" + "\t".join(row) + "\n")
    print(f"scan_description: {len(chains)} chains, {len(on_chains)} flops on them, {len(unscanned)} left off, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
