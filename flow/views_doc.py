#!/usr/bin/env python3
"""Tables of the integration guide from the views."""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from views_check_lef import read_lef  # noqa: E402

PINS = (".. pin table from flow/views_doc.py", ".. end of pin table")
ARRIVALS = (".. arrival table from flow/views_doc.py", ".. end of arrival table")


def side_of(rect, die, notch):
    if rect[0] == die[0]:
        return "west"
    if rect[1] == die[1]:
        return "south"
    if rect[2] == notch[0] and rect[1] >= notch[1]:
        return "notch, west edge"
    if rect[3] == notch[1] and rect[0] >= notch[0]:
        return "notch, south edge"
    return "inside"


def replace(text, markers, lines):
    start, end = markers
    if text.count(start) != 1 or text.count(end) != 1:
        raise ValueError(f"the document needs one '{start}' and one '{end}' line")
    head, rest = text.split(start, 1)
    return head + "\n".join([start] + lines + [end]) + rest.split(end, 1)[1]


def arrival_lines(flats, run):
    """Mean clock arrival of each clock at each corner."""
    corners = [json.load(open(path)) for path in flats]
    clocks = sorted(corners[0]["clocks"])
    lines = [f".. Written by make views-doc from the flat timing of run {run} (check-views-timing).", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Clock"]
    lines += [f"     - {corner['corner'].upper()}" for corner in corners]
    for clock in clocks:
        lines.append(f"   * - ``{clock}``")
        lines += [f"     - {corner['clocks'][clock]['mean']:.1f}" for corner in corners]
    return lines + [""]


def pin_lines(lef, floorplan, run):
    plan = json.load(open(floorplan))
    die, notch = plan["die"], plan["notch"]
    size, pins, obstructions = read_lef(lef)

    # Group bus bits, each with the centre of its shape
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{name} has {len(pin['shapes'])} shapes")
        layer, rect = pin["shapes"][0]
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        groups.setdefault(base, []).append((bit, layer, side_of(rect, die, notch), centre, pin["direction"]))

    # Write one row per port or bus, ordered along the outline
    rows = []
    for base, bits in groups.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        layers = sorted({item[1] for item in bits})
        sides = sorted({item[2] for item in bits})
        if len(layers) != 1 or len(sides) != 1:
            raise ValueError(f"{base} spans layers {layers} and sides {sides}")
        first, last = bits[0], bits[-1]
        name = base if first[0] is None else f"{base}[{last[0]}:{first[0]}]"
        where = f"{first[3][0]:.3f}, {first[3][1]:.3f}"
        if len(bits) > 1:
            where = f"{where} (bit {first[0]}) to {last[3][0]:.3f}, {last[3][1]:.3f} (bit {last[0]})"
        rows.append((sides[0], first[3][1] if "west" in sides[0] else first[3][0], name,
                     first[4].lower(), layers[0], where))
    rows.sort()
    lines = [f".. Written by make views-doc from the abstract of run {run}.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 26 8 8 18 40", "",
             "   * - Port", "     - Dir", "     - Layer", "     - Side", "     - Pin centre (um)"]
    for side, position, name, direction, layer, where in rows:
        lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {layer}", f"     - {side}", f"     - {where}"]
    return lines + [""], len(rows), sum(len(bits) for bits in groups.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--flat", nargs="+", required=True, help="flat.json of each corner from check-views-timing")
    parser.add_argument("--run", required=True, help="run named above the tables")
    parser.add_argument("--doc", required=True, help="document whose tables are replaced")
    args = parser.parse_args()
    try:
        text = open(args.doc).read()
        lines, rows, count = pin_lines(args.lef, args.floorplan, args.run)
        text = replace(text, PINS, lines)
        text = replace(text, ARRIVALS, arrival_lines(args.flat, args.run))
    except (OSError, ValueError, KeyError) as error:
        print(f"views-doc: FAIL: {error}")
        return 1
    open(args.doc, "w").write(text)
    print(f"views-doc: {args.doc}: {rows} pin rows for {count} pins, arrivals of {len(args.flat)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
