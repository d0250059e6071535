#!/usr/bin/env python3
"""Abstract of the L-shaped block."""

import argparse
import json
import re
import sys


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--box-lef", required=True, help="write_abstract_lef output, obstructions over the box")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the build")
    parser.add_argument("--source", required=True, help="database named in the header")
    parser.add_argument("--run", default="", help="run named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    die = plan["die"]
    notch = plan["notch"]
    width, height = die[2], die[3]
    if die[:2] != [0.0, 0.0] or notch[2] != width or notch[3] != height:
        print(f"views-lef: FAIL: the notch {notch} is not at the north-east corner of the die {die}")
        return 1
    lines = open(args.box_lef).read().splitlines()

    # Check the stock abstract's size and find its obstruction section
    size = [line for line in lines if line.strip().startswith("SIZE ")]
    if len(size) != 1 or [float(word) for word in size[0].split()[1:4:2]] != [width, height]:
        print(f"views-lef: FAIL: SIZE {size} does not match the die {die}")
        return 1
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        print(f"views-lef: FAIL: {len(starts)} OBS sections in {args.box_lef}")
        return 1
    start = starts[0]
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")

    # Check that every stock obstruction is the whole box
    layers = []
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layers.append(words[1])
        elif words[0] == "RECT" and [float(word) for word in words[1:5]] != [0.0, 0.0, width, height]:
            print(f"views-lef: FAIL: unexpected obstruction '{line.strip()}' on {layers[-1]}")
            return 1
    if not layers:
        print(f"views-lef: FAIL: no obstruction layers in {args.box_lef}")
        return 1

    # Refuse a pin or supply shape over the notch
    pin = None
    for line in lines[:start]:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["RECT"] and overlaps([float(word) for word in words[1:5]], notch):
            print(f"views-lef: FAIL: pin {pin} has a shape over the notch: {line.strip()}")
            return 1
        elif words[:1] == ["POLYGON"]:
            print(f"views-lef: FAIL: pin {pin} has a polygon, which this script does not handle")
            return 1

    # Cover the L with two rectangles on each layer
    south = f"RECT  0 0 {number(width)} {number(notch[1])} ;"
    west = f"RECT  0 {number(notch[1])} {number(notch[0])} {number(height)} ;"
    obstructions = ["  OBS"]
    for layer in layers:
        obstructions += [f"    LAYER {layer} ;", f"     {south}", f"     {west}"]
    obstructions.append("  END")
    run = f"run {args.run}, " if args.run else ""
    polygon = (f"0 0 {number(width)} 0 {number(width)} {number(notch[1])} {number(notch[0])} "
               f"{number(notch[1])} {number(notch[0])} {number(height)} 0 {number(height)}")
    header = [
        f"# iqa abstract, written by flow/views_layout.tcl and flow/views_lef.py from {run}{args.source}",
        f"# Obstructions cover the L only. The notch ({number(notch[0])} {number(notch[1])} to "
        f"{number(width)} {number(height)}) holds no obstruction, pin or supply shape.",
        "# The kit's technology LEF has no OVERLAP layer. With one, the outline of the L is",
        f"#   OBS LAYER OVERLAP ; POLYGON {polygon} ; END",
    ]
    text = header + lines[:start] + obstructions + lines[end + 1:]
    open(args.out, "w").write("\n".join(text) + "\n")
    print(f"views-lef: {args.out}: {len(layers)} layers obstructed over the L, notch {notch} left free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
