#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

try:
    import odb  # noqa: F401
except ImportError:
    # The database API lives inside OpenROAD's own interpreter.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import supply_map  # noqa: E402

# write_abstract_lef gives the whole M9 straps as supply pins and blocks M8 and M9 whole. The pins are cut
# down to the straps under each bump's pad, so that the chip's bumps land there, and the M8 straps and the
# rest of the M9 straps become obstructions.
SUPPLY_LAYERS = ("M8", "M9")
PIN_LAYER = "M9"


def coordinate(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def rect_line(box, indent):
    return indent + "RECT  " + " ".join(coordinate(value) for value in box) + " ;\n"


def supply_pins(wires, points, pad):
    pins = {net: [] for net in supply_map.SUPPLY_NETS}
    failures = []
    for net, layer, x, y in points:
        strap = supply_map.strap_under(wires, net, layer, x, y)
        if layer != PIN_LAYER or strap is None:
            failures.append(f"{net} feed point {x} {y} on {layer} lies on no {PIN_LAYER} strap of its net")
            continue
        x0, y0, x1, y1 = strap
        pins[net].append((x0, max(y0, y - pad / 2), x1, min(y1, y + pad / 2)))
    return pins, failures


def outside(box, cuts):
    """The parts of a vertical strap outside the cuts that cross its whole width."""
    x0, y0, x1, y1 = box
    pieces = []
    start = y0
    for _, cut_y0, _, cut_y1 in sorted(cut for cut in cuts if cut[0] == x0 and cut[2] == x1):
        if cut_y0 > start:
            pieces.append((x0, start, x1, cut_y0))
        start = max(start, cut_y1)
    if start < y1:
        pieces.append((x0, start, x1, y1))
    return pieces


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def rewrite(lines, pins, wires, clocks):
    failures = []
    text = []
    pin = None
    in_obs = False
    skip_layer = False
    clocks_found = set()
    original = {net: [] for net in pins}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        if pin in clocks and words == ["USE", "SIGNAL", ";"]:
            line = line.replace("SIGNAL", "CLOCK")
            clocks_found.add(pin)

        # Supply pins: the whole straps give way to the parts under the pads
        if pin in pins:
            if words[:1] == ["LAYER"]:
                layer = words[1]
                continue
            if words[:1] == ["RECT"]:
                if layer == PIN_LAYER:
                    original[pin].append(tuple(float(value) for value in words[1:5]))
                continue
            if words == ["END"]:
                text.append(f"      LAYER {PIN_LAYER} ;\n")
                text += [rect_line(box, "        ") for box in sorted(pins[pin])]
            text.append(line)
            continue

        # Obstructions: M1 to M7 stay whole, M8 and M9 follow the straps
        if words == ["OBS"] and not in_obs:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            skip_layer = words[1] in SUPPLY_LAYERS
        elif in_obs and words == ["END"]:
            for layer in SUPPLY_LAYERS:
                boxes = []
                for net in supply_map.SUPPLY_NETS:
                    for shape in wires.get((net, layer), []):
                        boxes += outside(shape[1:], pins[net]) if layer == PIN_LAYER else [shape[1:]]
                if not boxes:
                    failures.append(f"no supply wires on {layer}")
                text.append(f"    LAYER {layer} ;\n")
                text += [rect_line(box, "     ") for box in sorted(boxes)]
            in_obs = False
            skip_layer = False
        if skip_layer:
            continue
        text.append(line)

    for clock in sorted(set(clocks) - clocks_found):
        failures.append(f"clock pin {clock} not found as a signal pin")
    if not any(line.split() == ["OBS"] for line in lines):
        failures.append("the abstract has no OBS section")
    for net, boxes in pins.items():
        if not original[net]:
            failures.append(f"the abstract has no {PIN_LAYER} pin for {net}")
        for box in boxes:
            if not any(inside(box, outer) for outer in original[net]):
                failures.append(f"{net} pin shape {box} lies outside the abstract's own {net} pins")
    return text, failures


def main():
    parser = argparse.ArgumentParser(description="Add the supply pins at the bumps and the supply wires' "
                                                 "obstructions to OpenROAD's abstract LEF.")
    parser.add_argument("abstract")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--bumps", required=True, help="feed points written by the floorplan (TOML)")
    parser.add_argument("--pad", type=float, required=True, help="bump pad width (um)")
    parser.add_argument("--clocks", nargs="*", default=[], help="pins to mark USE CLOCK")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.abstract):
        sys.exit(f"abstract_lef: no abstract {arguments.abstract}")
    block = supply_map.read_block(arguments.odb)
    wires = supply_map.supply_wires(block)
    pins, failures = supply_pins(wires, supply_map.read_feed_points(arguments.bumps), arguments.pad)
    with open(arguments.abstract) as handle:
        lines = handle.readlines()
    text, more = rewrite(lines, pins, wires, set(arguments.clocks))
    failures += more
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        handle.writelines(text)
    print(f"abstract_lef: {arguments.out} with {len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS pin shapes on "
          f"{PIN_LAYER}, {', '.join(arguments.clocks) or 'no pins'} as clocks")


if __name__ == "__main__":
    main()
