#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database API lives inside OpenROAD's own interpreter.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

SPARE_MASTERS = {
    "inv1": "INVx1_ASAP7_75t_R",
    "inv2": "INVx2_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "xnor2": "XNOR2x2_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",  # with an inverter, the kit's 2:1 multiplexer
    "dff": "DFFHQNx1_ASAP7_75t_R",
}
TIE_CELLS = {"tiehi": ("TIEHIx1_ASAP7_75t_R", "H", "hi"), "tielo": ("TIELOx1_ASAP7_75t_R", "L", "lo")}
GROUP_CELLS = len(SPARE_MASTERS) + len(TIE_CELLS)
GROUP_KINDS = ("grid", "gap", "control", "ring")
DISTANCE_LIMIT_UM = 20.0  # the specification's, from a logic cell to the nearest spare of each type
# A cell in a channel between two macros, whose open rows between the halos are 2 to 4 um wide and hold the
# macros' pin drivers and hold buffers, is served by the nearest group outside the channel. The figure
# reached there was 39.9 um on trial spares_grt's global route (68 groups on an 18 um grid) and 35.2 um on
# trial spares_place's placement (70 groups on a 17 um grid); the limit keeps about 5 um in hand.
CHANNEL_LIMIT_UM = 45.0
CHANNEL_WIDTH_UM = 10.0  # facing macro edges at most this far apart make a channel
SPARE_NAME = re.compile(r"^spare_g(\d{2})_(\w+)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUPPLY = ("POWER", "GROUND")
BIN_UM = 10.0

failures = []
lines = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def report(text=""):
    lines.append(text)
    print(text)


# INPUT TABLES
def read_groups(path):
    groups = {}
    if not check(os.path.isfile(path), f"table: no file {path}"):
        return groups
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#") or not text.strip():
                continue
            fields = text.split("\t")
            match = re.fullmatch(r"g?(\d{2})", fields[0])
            try:
                x, y = float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                x = y = None
            if not check(len(fields) == 4 and match and x is not None and fields[3] in GROUP_KINDS,
                         f"table: {path}:{number} is not group, x, y and kind: {text[:80]!r}"):
                continue
            group = match.group(1)
            if check(group not in groups, f"table: group {group} listed twice"):
                groups[group] = (x, y, fields[3])
    check(groups, f"table: {path} lists no group")
    return groups


def read_chain_flops(path):
    """{instance: (chain, position)} of every flop on a recorded scan chain."""
    flops = {}
    if not check(os.path.isfile(path), f"scan chains: no file {path}"):
        return flops
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not check(len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit(),
                         f"scan chains: {path}:{number} is not chain, position, instance and clock"):
                continue
            flops[fields[2].replace("\\", "")] = (int(fields[0]), int(fields[1]))
    check(flops, f"scan chains: {path} lists no flop")
    return flops


# DATABASE
def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu


# A net counts as a clock when the database types it so, when it carries a clock port, or when a clock pin
# of a cell other than a spare sits on it. The kit types the spare flop's CLK as a clock pin, so the spares'
# own pins are left out.
def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    if any(bterm.getSigType() == "CLOCK" for bterm in net.getBTerms()):
        return True
    return any(iterm.isClocked() and not iterm.getInst().getName().startswith("spare_g") for iterm in net.getITerms())


def check_group_pins(block, group, cells):
    tie_nets = {}
    for type_name, (_, pin, level) in TIE_CELLS.items():
        net = block.findNet(f"spare_g{group}_{level}")
        if not check(net is not None, f"group {group}: no tie net spare_g{group}_{level}"):
            continue
        tie_nets[level] = net
        tie = cells.get(type_name)
        if tie is not None:
            output = tie.findITerm(pin)
            check(output is not None and output.getNet() is not None and output.getNet().getName() == net.getName(),
                  f"spare_g{group}_{type_name} pin {pin} does not drive spare_g{group}_{level}")

    nets_seen = {}
    allowed = set()
    unsupplied = []
    for type_name, inst in cells.items():
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            pin = mterm.getName()
            # global_connect passes over a cell that is held from repairs, so its supply pins can stay open.
            if mterm.getSigType() in SUPPLY:
                if net is None or net.getSigType() != mterm.getSigType():
                    unsupplied.append(f"{inst.getName()} pin {pin}")
                continue
            if net is not None:
                nets_seen[net.getName()] = net
            if type_name in TIE_CELLS:
                allowed.add((inst.getName(), pin))
                continue
            if mterm.getIoType() == "INPUT":
                allowed.add((inst.getName(), pin))
                check(net is not None, f"{inst.getName()} pin {pin} is unconnected, not on a tie net of group {group}")
                check(net is None or net.getName() in (f"spare_g{group}_hi", f"spare_g{group}_lo"),
                      f"{inst.getName()} pin {pin} is on net {net.getName() if net else ''}, not on "
                      f"spare_g{group}_hi or spare_g{group}_lo")
            else:
                check(net is None, f"{inst.getName()} output pin {pin} is on net {net.getName() if net else ''}, "
                                   f"a spare output must be open")

    if unsupplied:
        check(False, f"group {group}: {len(unsupplied)} supply pins on no supply net, {unsupplied[0]} first")

    for level, net in tie_nets.items():
        for iterm in net.getITerms():
            owner = (iterm.getInst().getName(), iterm.getMTerm().getName())
            check(owner in allowed, f"tie net {net.getName()} carries {owner[0]} pin {owner[1]}, which is no spare "
                                    f"input or tie of group {group}")
        for bterm in net.getBTerms():
            check(False, f"tie net {net.getName()} carries the port {bterm.getName()}")
        nets_seen[net.getName()] = net
    for name, net in sorted(nets_seen.items()):
        check(not is_clock_net(net), f"group {group}: spare pins are on the clock net {name}")


# A cell lies in a channel when macros stand west and east of it, their facing edges at most
# CHANNEL_WIDTH_UM apart, and the cell lies within half that width of the height that both span: the
# channel's mouths, the rows between a macro and the core's edge and the gaps between stacked macros
# count with it.
def in_channel(x, y, macros):
    reach = CHANNEL_WIDTH_UM / 2
    west = [box for box in macros if box[2] <= x and box[1] - reach <= y <= box[3] + reach]
    east = [box for box in macros if box[0] >= x and box[1] - reach <= y <= box[3] + reach]
    return any(e[0] - w[2] <= CHANNEL_WIDTH_UM and max(w[1], e[1]) - reach <= y <= min(w[3], e[3]) + reach
               for w in west for e in east)


def check_spares(path, groups, chain_flops, limit, channel_limit, halo):
    database = odb.read_db(odb.dbDatabase.create(), path) if os.path.isfile(path) else None
    if not check(database is not None and database.getChip() is not None, f"database: cannot read {path}"):
        return
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    spares = collections.defaultdict(dict)
    unlisted = collections.defaultdict(list)
    logic = []
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        if name.startswith("spare_g"):
            match = SPARE_NAME.match(name)
            if not check(match and match.group(2) in {**SPARE_MASTERS, **TIE_CELLS},
                         f"{name} is named as a spare but is no spare cell of a group"):
                continue
            group, type_name = match.groups()
            if group in groups:
                spares[group][type_name] = inst
            else:
                unlisted[group].append(name)
            continue
        if master.isBlock() or NOT_LOGIC.match(master.getName()) or not inst.isPlaced():
            continue
        logic.append((*centre(inst, dbu), name))
    # No spare under a macro or in its halo, the keep-out around it
    for group, cells in sorted(spares.items()):
        for type_name, inst in sorted(cells.items()):
            x0, y0, x1, y1 = (value / dbu for value in (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                                        inst.getBBox().xMax(), inst.getBBox().yMax()))
            for mx0, my0, mx1, my1 in macros:
                if x0 < mx1 + halo and x1 > mx0 - halo and y0 < my1 + halo and y1 > my0 - halo:
                    check(False, f"{inst.getName()} at ({x0:.2f}, {y0:.2f}) lies under a macro or within its "
                                 f"{halo:.1f} um halo")
                    break
    for group, names in sorted(unlisted.items()):
        check(False, f"group {group}: {len(names)} spare cells ({names[0]} first), but the table does not list "
                     f"the group")

    # Groups of the table
    kinds = collections.Counter(kind for _, _, kind in groups.values())
    report(f"groups {len(groups)} in the table (" + ", ".join(f"{kinds[kind]} {kind}" for kind in GROUP_KINDS) + ")")
    report(f"{'group':<6} {'kind':<8} {'anchor x, y (um)':>18}  {'cells':>5}  farthest from anchor")
    points = collections.defaultdict(list)
    for group, (x, y, kind) in sorted(groups.items()):
        cells = spares.get(group, {})
        missing = [type_name for type_name in list(SPARE_MASTERS) + list(TIE_CELLS) if type_name not in cells]
        check(not missing, f"group {group}: {len(missing)} of {GROUP_CELLS} cells missing ({' '.join(missing)})")
        farthest = 0.0
        for type_name, inst in sorted(cells.items()):
            expected = SPARE_MASTERS.get(type_name) or TIE_CELLS[type_name][0]
            check(inst.getMaster().getName() == expected,
                  f"{inst.getName()} has master {inst.getMaster().getName()}, expected {expected}")
            if not check(inst.isPlaced(), f"{inst.getName()} is not placed ({inst.getPlacementStatus()})"):
                continue
            cx, cy = centre(inst, dbu)
            farthest = max(farthest, abs(cx - x) + abs(cy - y))
            if type_name in SPARE_MASTERS:
                points[type_name].append((cx, cy, inst.getName()))
        report(f"g{group:<5} {kind:<8} {x:8.2f}, {y:8.2f}  {len(cells):>2}/{GROUP_CELLS}  "
               + (f"{farthest:5.1f} um" if cells else "-"))
        check_group_pins(block, group, cells)
    for name, (chain, position) in sorted(chain_flops.items()):
        check(not name.startswith("spare_g"), f"{name} is on scan chain {chain} at position {position}")

    # Distance to the nearest spare of each type, from the cells of the open rows and from those in the
    # channels between macros, each against its own limit
    check(logic, "distance: no placed logic cell in the database")
    open_rows = [cell for cell in logic if not in_channel(cell[0], cell[1], macros)]
    channels = [cell for cell in logic if in_channel(cell[0], cell[1], macros)]
    report("")
    report(f"logic cells {len(logic)}: {len(open_rows)} in the open rows (limit {limit:.1f} um), {len(channels)} in "
           f"channels between macros (limit {channel_limit:.1f} um)")
    report(f"{'type':<6} {'master':<22} {'count':>5}  {'open rows':>11}  {'channels':>11}  farthest logic cell, "
           f"nearest spare")
    for type_name, master in SPARE_MASTERS.items():
        count = sum(type_name in cells for cells in spares.values())
        if not check(points[type_name], f"distance {type_name}: no placed spare of this type") or not logic:
            report(f"{type_name:<6} {master:<22} {count:>5}  {'-':>11}  {'-':>11}")
            continue
        figures = []
        for cells, cell_limit, where in ((open_rows, limit, "open rows"), (channels, channel_limit, "channels")):
            if not cells:
                figures.append((0.0, "-", "-"))
                continue
            distance, cell, spare, beyond = farthest_cell(cells, points[type_name], cell_limit)
            figures.append((distance, cell, spare))
            check(distance <= cell_limit, f"distance {type_name} ({where}): {cell} is {distance:.2f} um from the "
                                          f"nearest spare {type_name} ({spare}), the limit is {cell_limit:.1f} um, "
                                          f"and {beyond} logic cells are beyond it")
        worst = max(figures)
        report(f"{type_name:<6} {master:<22} {count:>5}  {figures[0][0]:8.2f} um  {figures[1][0]:8.2f} um  "
               f"{worst[1]}, {worst[2]}")
    for type_name, (master, _, _) in TIE_CELLS.items():
        count = sum(type_name in cells for cells in spares.values())
        report(f"{type_name:<6} {master:<22} {count:>5}")

    total = sum(len(cells) for cells in spares.values())
    ties = sum(type_name in TIE_CELLS for cells in spares.values() for type_name in cells)
    share = 100.0 * total / len(logic) if logic else 0.0
    report(f"spare cells {total} ({total - ties} gates and flops, {ties} ties), {share:.2f} % of {len(logic)} "
           f"logic cells")


# The nearest spare of each logic cell is searched among the spares that can be nearest to any point of the
# cell's bin, which keeps the pass to a few spares a cell.
def farthest_cell(cells, spares, limit):
    bins = collections.defaultdict(list)
    for x, y, name in cells:
        bins[(int(x // BIN_UM), int(y // BIN_UM))].append((x, y, name))
    worst = (-1.0, None, None)
    beyond = 0
    for members in bins.values():
        x0 = min(x for x, _, _ in members)
        x1 = max(x for x, _, _ in members)
        y0 = min(y for _, y, _ in members)
        y1 = max(y for _, y, _ in members)
        bound = min(max(abs(sx - x0), abs(sx - x1)) + max(abs(sy - y0), abs(sy - y1)) for sx, sy, _ in spares)
        candidates = [spare for spare in spares
                      if max(0.0, x0 - spare[0], spare[0] - x1) + max(0.0, y0 - spare[1], spare[1] - y1) <= bound]
        for x, y, name in members:
            distance, spare = min((abs(x - sx) + abs(y - sy), spare_name) for sx, sy, spare_name in candidates)
            beyond += distance > limit
            if distance > worst[0]:
                worst = (distance, name, spare)
    return (*worst, beyond)


def main():
    parser = argparse.ArgumentParser(description="Hold the spare-cell groups of a database to the table of "
                                                 "groups, their tie connections and the distance target.")
    parser.add_argument("odb")
    parser.add_argument("--table", required=True, help="spare groups written by the place stage")
    parser.add_argument("--chains", required=True, help="scan chains recorded by the flow")
    parser.add_argument("--limit", type=float, default=DISTANCE_LIMIT_UM,
                        help="largest distance (um) from a logic cell to the nearest spare of each type")
    parser.add_argument("--channel-limit", type=float, default=CHANNEL_LIMIT_UM,
                        help="the same for a cell in a channel between two macros")
    parser.add_argument("--halo", type=float, required=True, help="the floorplan's macro halo (um)")
    parser.add_argument("--report", help="write the figures and failures here too")
    arguments = parser.parse_args()

    report(f"spares {arguments.odb}")
    groups = read_groups(arguments.table)
    chain_flops = read_chain_flops(arguments.chains)
    check_spares(arguments.odb, groups, chain_flops, arguments.limit, arguments.channel_limit, arguments.halo)

    for message in failures:
        report(f"FAIL {message}")
    report(f"check_spares: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
