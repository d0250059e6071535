#!/usr/bin/env python3
"""Notch check of the abstract and the layout."""

import argparse
import json
import re
import sys

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIDES = {
    "notch": ("s_smp_", "clk_sample", "rst_sample_n"),
    "south": ("m_rec_", "clk_core", "rst_core_n"),
    "west": ("ahb_", "irq", "scan_", "test_mode", "clk_fabric", "rst_fabric_n"),
}


def read_lef(path):
    """Pins with their use and shapes, and obstructions, of the one macro."""
    pins = {}
    obstructions = []
    size = None
    pin = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:5]]
            rect = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if section == "obs":
                obstructions.append((layer, rect))
            elif section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            else:
                raise ValueError(f"{path} line {number}: RECT outside a pin or OBS")
        elif words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"{path} line {number}: {words[0]} is not read by this check")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
    if size is None:
        raise ValueError(f"{path} has no SIZE")
    return size, pins, obstructions


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def covered_area(rects, region):
    """Area of the region that the union of rects covers."""
    clipped = [(max(r[0], region[0]), max(r[1], region[1]), min(r[2], region[2]), min(r[3], region[3]))
               for r in rects if overlaps(r, region)]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def shapes_of(pins, obstructions):
    found = [(layer, rect, f"obstruction on {layer}") for layer, rect in obstructions]
    for name, pin in pins.items():
        kind = "supply pin" if pin["use"] in ("POWER", "GROUND") else "pin"
        found += [(layer, rect, f"{kind} {name} on {layer}") for layer, rect in pin["shapes"]]
    return found


def named_layers(path):
    """GDS layer/datatype pairs by name from the kit's KLayout technology file."""
    text = open(path).read()
    pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not pairs:
        raise ValueError(f"{path} has no layer map")
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def check_gds(path, notch, names):
    """Shapes of the layout inside the notch, by GDS layer, the die outline aside."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu
    box = kdb.Box(round(notch[0] / unit) + 1, round(notch[1] / unit) + 1, round(notch[2] / unit) - 1, round(notch[3] / unit) - 1)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "not in the kit's map")
        if name == "DIEAREA":
            continue
        shapes = top.begin_shapes_rec_overlapping(index, box)
        while not shapes.at_end():
            key = f"{info.layer}/{info.datatype} ({name})"
            bbox = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(unit)
            found.setdefault(key, []).append(f"{shapes.cell().name} {bbox}")
            shapes.next()
    return found


def check_lef(path, die, notch):
    """Problems of the abstract over the notch and the L."""
    problems = []
    size, pins, obstructions = read_lef(path)
    print(f"check-views: abstract {path}: {len(pins)} pins, {len(obstructions)} obstruction rectangles, notch {notch}")
    if list(size) != die[2:]:
        problems.append(f"SIZE {size} is not the die {die}")
    shapes = shapes_of(pins, obstructions)

    # Place a cell in the notch's inner corner and one at its centre
    site = (0.054, 0.27)
    centre = ((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2)
    cells = {
        "cell at the inner corner": (notch[0], notch[1], notch[0] + 20 * site[0], notch[1] + site[1]),
        "cell at the centre": (centre[0], centre[1], centre[0] + 20 * site[0], centre[1] + site[1]),
    }
    for name, cell in cells.items():
        hits = [what for layer, rect, what in shapes if overlaps(rect, cell)]
        print(f"  {name} {tuple(round(v, 3) for v in cell)}: {'meets ' + ', '.join(sorted(set(hits))) if hits else 'clear'}")
        if hits:
            problems.append(f"{name} meets {len(hits)} shapes")

    # Route a wire across the notch on every layer, both ways
    half = 0.036
    for layer in ROUTING:
        wires = {
            "east-west": (notch[0], centre[1] - half, notch[2], centre[1] + half),
            "north-south": (centre[0] - half, notch[1], centre[0] + half, notch[3]),
        }
        for direction, wire in wires.items():
            hits = [what for shape_layer, rect, what in shapes if shape_layer == layer and overlaps(rect, wire)]
            if hits:
                print(f"  {direction} wire on {layer}: meets {', '.join(sorted(set(hits)))}")
                problems.append(f"{direction} wire on {layer} meets {len(hits)} shapes")
    print(f"  wires across the notch on {', '.join(ROUTING)}: {'clear' if not any('wire' in p for p in problems) else 'blocked'}")

    # Nothing at all over the notch
    inside = [what for layer, rect, what in shapes if overlaps(rect, notch)]
    if inside:
        problems.append(f"{len(inside)} shapes over the notch: {', '.join(sorted(set(inside))[:6])}")

    # Obstructions over the whole L on every routing layer
    south = (die[0], die[1], die[2], notch[1])
    west = (die[0], notch[1], notch[0], die[3])
    for layer in ROUTING:
        rects = [rect for shape_layer, rect in obstructions if shape_layer == layer]
        area = sum((region[2] - region[0]) * (region[3] - region[1]) for region in (south, west))
        open_area = area - covered_area(rects, south) - covered_area(rects, west)
        if open_area > 1e-6:
            problems.append(f"{open_area:.3f} um2 of the L has no obstruction on {layer}")

    # Pins on their sides, supplies on M7
    for name, pin in pins.items():
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
            continue
        layers = {layer for layer, rect in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {"M7"}:
                problems.append(f"supply pin {name} on {sorted(layers)}, not M7 alone")
            continue
        if not layers <= set(ROUTING):
            problems.append(f"pin {name} on {sorted(layers)}")
        side = next((side for side, prefixes in SIDES.items() if name.startswith(prefixes)), None)
        for layer, rect in pin["shapes"]:
            on = {
                "west": rect[0] == die[0],
                "south": rect[1] == die[1],
                "notch": (rect[2] == notch[0] and rect[1] >= notch[1]) or (rect[3] == notch[1] and rect[0] >= notch[0]),
            }
            if side is None or not on[side]:
                problems.append(f"pin {name} at {rect} is not on the {side or 'any listed'} side")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    if supplies != ["VDD", "VSS"]:
        problems.append(f"supply pins {supplies}, expected VDD and VSS")

    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", help="the abstract")
    parser.add_argument("--gds", help="the layout, which must hold nothing in the notch either")
    parser.add_argument("--layer-map", help="the kit's KLayout technology file, which names the GDS layers")
    parser.add_argument("--floorplan", required=True, help="floorplan.json with die and notch")
    args = parser.parse_args()
    if not args.lef and not args.gds:
        parser.error("give --lef, --gds or both")
    plan = json.load(open(args.floorplan))
    die, notch = plan["die"], plan["notch"]
    problems = []
    if args.lef:
        try:
            problems += check_lef(args.lef, die, notch)
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if args.gds:
        if not args.layer_map:
            parser.error("--gds needs --layer-map")
        try:
            found = check_gds(args.gds, notch, named_layers(args.layer_map))
        except Exception as error:
            problems.append(f"cannot read {args.gds}: {error}")
        else:
            print(f"check-views: layout {args.gds}: {sum(len(shapes) for shapes in found.values())} shapes inside the notch")
            for layer, shapes in sorted(found.items()):
                print(f"  GDS layer {layer}: {len(shapes)} shapes, first {shapes[0]}")
                problems.append(f"the layout has {len(shapes)} shapes inside the notch on GDS layer {layer}")

    for problem in problems:
        print(f"  error: {problem}")
    checked = " and ".join(path for path in (args.lef, args.gds) if path)
    if problems:
        print(f"check-views: FAIL: {len(problems)} problems in {checked}")
        return 1
    print(f"check-views: PASS: the notch is free in {checked}" + (" and the L is obstructed" if args.lef else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
