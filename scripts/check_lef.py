#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
    import klayout.db as kdb
except ImportError:
    # OpenROAD's own interpreter has both the database API and KLayout's module.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_PIN_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")
NANOMETRES = 1000  # the LEF's database units per um

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def nm(value):
    return round(float(value) * NANOMETRES)


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# LEF
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": collections.defaultdict(list)}
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro["name"]:
                raise ValueError(f"{path}:{number}: a second MACRO")
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            section = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = section
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and isinstance(section, dict):
            section["direction"] = words[1]
        elif words[0] == "USE" and isinstance(section, dict):
            section["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(nm(value) for value in words[1:5])
            if section == "obs":
                macro["obs"][layer].append(box)
            elif isinstance(section, dict):
                section["shapes"].append((layer, box))
            else:
                raise ValueError(f"{path}:{number}: a RECT outside a pin or obstruction")
        elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
            section = None
    if not macro["name"] or not macro["size"]:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro


# DATABASE
def read_database(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise ValueError(f"cannot read {path}")
    block = database.getChip().getBlock()
    scale = NANOMETRES / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), tuple(round(value * scale) for value in
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "shapes": shapes}
    supply = collections.defaultdict(list)
    for net in SUPPLY_NETS:
        for swire in block.findNet(net).getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply[net, box.getTechLayer().getName()].append(
                        tuple(round(value * scale) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    outline = tuple(round(value * scale) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    return block.getName(), outline, pins, supply


# GDS
def layer_map(lyt):
    text = open(lyt).read()
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not pairs:
        raise ValueError(f"{lyt} has no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def read_gds(path, layers):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * NANOMETRES
    shapes = collections.defaultdict(set)
    labels = collections.defaultdict(list)
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels[shape.text_string].append((name, round(shape.text_pos.x * scale),
                                                  round(shape.text_pos.y * scale)))
            elif shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                shapes[name].add((round(box.left * scale), round(box.bottom * scale), round(box.right * scale),
                                  round(box.top * scale)))
    return top.name, shapes, labels


def main():
    parser = argparse.ArgumentParser(description="Hold the LEF abstract to the database and the GDS: outline, "
                                                 "every pin with its layer and place, supply pins and "
                                                 "obstructions.")
    parser.add_argument("lef")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    arguments = parser.parse_args()

    try:
        for path in (arguments.lef, arguments.odb, arguments.gds, arguments.lyt):
            if not os.path.isfile(path):
                raise ValueError(f"no file {path}")
        macro = read_lef(arguments.lef)
        name, outline, pins, supply = read_database(arguments.odb)
        layers = layer_map(arguments.lyt)
        top, gds_shapes, gds_labels = read_gds(arguments.gds, layers)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}\ncheck_lef: FAIL (the inputs cannot be read)")

    # OUTLINE
    check(macro["name"] == name == top, f"names differ: LEF {macro['name']}, database {name}, GDS {top}")
    check(outline[:2] == (0, 0), f"the die does not start at the origin: {outline}")
    size = (outline[2] - outline[0], outline[3] - outline[1])
    check(macro["size"] == size, f"LEF size {macro['size']} nm, database die {size} nm")
    boundary = gds_shapes.get("DIEAREA", set())
    check(boundary == {outline}, f"GDS die area {sorted(boundary)}, database {outline}")

    # SIGNAL PINS
    signal = {pin: data for pin, data in pins.items() if pin not in SUPPLY_NETS}
    for pin in sorted(set(signal) - set(macro["pins"])):
        failures.append(f"{pin}: in the database, not in the LEF")
    for pin in sorted(set(macro["pins"]) - set(pins)):
        failures.append(f"{pin}: in the LEF, not in the database")
    compared = 0
    for pin, data in sorted(signal.items()):
        lef = macro["pins"].get(pin)
        if lef is None:
            continue
        compared += 1
        check(lef["direction"] == data["direction"],
              f"{pin}: direction {lef['direction']} in the LEF, {data['direction']} in the database")
        check(sorted(lef["shapes"]) == sorted(data["shapes"]),
              f"{pin}: LEF shapes {sorted(lef['shapes'])}, database {sorted(data['shapes'])}")
        for layer, box in lef["shapes"]:
            check(box in gds_shapes.get(f"{layer}.PIN", set()), f"{pin}: no {layer} pin shape at {box} in the GDS")
            check(any(label_layer == f"{layer}.LABEL" and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                      for label_layer, x, y in gds_labels.get(pin, [])),
                  f"{pin}: no {layer} label inside {box} in the GDS")

    # SUPPLY PINS
    for net in SUPPLY_NETS:
        lef = macro["pins"].get(net)
        if not check(lef is not None and lef["shapes"], f"{net}: no supply pin in the LEF"):
            continue
        check(lef["use"] == ("POWER" if net == "VDD" else "GROUND"), f"{net}: USE {lef['use']}")
        for layer, box in lef["shapes"]:
            check(layer == SUPPLY_PIN_LAYER, f"{net}: pin shape on {layer}, expected {SUPPLY_PIN_LAYER}")
            check(any(inside(box, wire) for wire in supply.get((net, layer), [])),
                  f"{net}: pin shape {box} lies on no {layer} wire of {net} in the database")
            check(any(inside(box, shape) for shape in gds_shapes.get(f"{layer}.PIN", set())),
                  f"{net}: pin shape {box} lies on no {layer} pin shape in the GDS")

    # OBSTRUCTIONS
    for layer in SIGNAL_LAYERS:
        check(any(box == outline for box in macro["obs"].get(layer, [])),
              f"{layer}: the LEF does not obstruct the whole outline")
    for layer, boxes in macro["obs"].items():
        for pin, lef in macro["pins"].items():
            for pin_layer, pin_box in lef["shapes"]:
                if pin_layer == layer and layer not in SIGNAL_LAYERS:
                    check(not any(overlaps(pin_box, box) for box in boxes),
                          f"{pin}: pin shape {pin_box} lies under an {layer} obstruction")

    shapes = sum(len(lef["shapes"]) for pin, lef in macro["pins"].items() if pin in SUPPLY_NETS)
    print(f"check_lef: {macro['name']} {size[0] / NANOMETRES:g} x {size[1] / NANOMETRES:g} um, {compared} signal "
          f"pins against the database and GDS, {shapes} supply pin shapes, obstructions on "
          f"{', '.join(sorted(macro['obs'], key=lambda layer: (len(layer), layer)))}")
    for message in failures[:40]:
        print(f"FAIL {message}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"check_lef: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
