#!/usr/bin/env python3
"""Liberty view from a written timing model."""

import argparse
import gzip
import json
import re
import sys

TIME = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE = {"ff": 1.0, "pf": 1000.0}
POWER = {"1pW": 1.0, "1nW": 1e3, "1uW": 1e6, "1mW": 1e9}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def scan_library(path, wanted):
    """Units, default limits and the limits of the wanted (cell, pin) pairs of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    units = {"time": 1.0, "capacitance": 1.0}
    default_transition = None
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'time_unit\s*:\s*"?(\w+)"?', text)
            if match:
                units["time"] = TIME[match.group(1)]
            match = re.match(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
            if match:
                units["capacitance"] = CAPACITANCE[match.group(1).lower()]
            match = re.match(r"default_max_transition\s*:\s*([\d.eE+-]+)", text)
            if match:
                default_transition = float(match.group(1))
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell, cell_depth = match.group(1), depth
            match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
            if match and cell:
                pin, pin_depth = match.group(1), depth
            match = re.match(r"(max_transition|max_capacitance)\s*:\s*([\d.eE+-]+)", text)
            if match and pin and (cell, pin) in wanted:
                scale = units["time"] if match.group(1) == "max_transition" else units["capacitance"]
                found.setdefault((cell, pin), {})[match.group(1)] = float(match.group(2)) * scale
            if cell and (cell, "*") in wanted:
                found.setdefault((cell, "*"), {})
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    defaults = {"max_transition": default_transition * units["time"] if default_transition is not None else None}
    return found, defaults


def limits_of(ports, libraries):
    """Input transition and output capacitance limits from the cells at each port."""
    wanted = {tuple(pair) for port in ports.values() for pair in port["cells"]}
    wanted |= {(cell, "*") for cell, pin in wanted}
    limits = {}
    default = {}
    for path in libraries:
        found, defaults = scan_library(path, wanted)
        for (cell, pin), values in found.items():
            if pin == "*":
                default[cell] = defaults["max_transition"]
            else:
                limits.setdefault((cell, pin), {}).update(values)
    result = {}
    for name, port in ports.items():
        if port["direction"] not in ("input", "output"):
            continue
        transitions = []
        capacitances = []
        for cell, pin in port["cells"]:
            values = limits.get((cell, pin), {})
            transition = values.get("max_transition", default.get(cell))
            if transition is None:
                raise ValueError(f"no transition limit for {cell}/{pin} at port {name}")
            transitions.append(transition)
            if port["direction"] == "output":
                if "max_capacitance" not in values:
                    raise ValueError(f"no capacitance limit for {cell}/{pin} at port {name}")
                capacitances.append(values["max_capacitance"])
        if not transitions and port["direction"] == "input" and port["cells"] == []:
            result[name] = {}
            continue
        if not transitions:
            raise ValueError(f"port {name} has no cell")
        result[name] = {"max_transition": min(transitions)}
        if capacitances:
            result[name]["max_capacitance"] = min(capacitances)
    return result


def sort_timing_groups(text):
    """Each pin's timing groups in the order of related pin and type."""
    lines = text.split("\n")
    out = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith("      timing() {"):
            out.append(lines[index])
            index += 1
            continue
        groups = []
        while index < len(lines) and lines[index].startswith("      timing() {"):
            end = index + 1
            while end < len(lines) and lines[end] != "      }":
                end += 1
            if end == len(lines):
                raise ValueError(f"timing group at line {index + 1} has no end")
            groups.append(lines[index:end + 1])
            index = end + 1

        def key(group):
            body = "\n".join(group)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+)", body)
            return (related.group(1) if related else "", kind.group(1) if kind else "", body)

        for group in sorted(groups, key=key):
            out.extend(group)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="write_timing_model output")
    parser.add_argument("--ports", required=True, help="the session's ports.json")
    parser.add_argument("--floorplan", required=True, help="floorplan.json with die and notch")
    parser.add_argument("--source", required=True, help="database named in the header")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    session = json.load(open(args.ports))
    plan = json.load(open(args.floorplan))
    die, notch = plan["die"], plan["notch"]
    outline = die[2] * die[3] - (notch[2] - notch[0]) * (notch[3] - notch[1])
    try:
        limits = limits_of(session["ports"], session["libraries"])
    except (OSError, ValueError, KeyError) as error:
        print(f"views-lib: FAIL: {error}")
        return 1
    text = open(args.model).read()

    # Order each pin's timing groups, which the model writer lists in no fixed order
    try:
        text = sort_timing_groups(text)
    except ValueError as error:
        print(f"views-lib: FAIL: {error}")
        return 1

    # Check the model's units, which the limits below assume
    for unit in ('time_unit                      : "1ps"', "capacitive_load_unit (1,fF)", "leakage_power_unit             : 1pW"):
        if unit not in text:
            print(f"views-lib: FAIL: {args.model} lacks '{unit}'")
            return 1
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1)
    temperature = re.search(r"nom_temperature\s*:\s*([\d.-]+)", text).group(1)

    # Name the source and the corner
    corner = session["corner"]
    run = f"run {args.run}, " if args.run else ""
    note = (f"iqa timing model, corner {CORNERS[corner]} ({voltage} V, {temperature} C), mission mode, "
            f"written by flow/views_model.tcl and flow/views_lib.py from {run}{args.source}")
    text, count = re.subn(r'comment\s*: "";', f'comment                        : "{note}";', text, count=1)
    if count != 1:
        print("views-lib: FAIL: no empty library comment to fill")
        return 1
    text = f"/* {note} */\n" + text

    # Give the L's area and the leakage
    cells_area = re.search(r"^    area : ([\d.]+) *;? *$", text, re.M)
    if not cells_area:
        print("views-lib: FAIL: no cell area in the model")
        return 1
    leakage = session["leakage_w"] * 1e12
    text = text.replace(cells_area.group(0), f"    area : {outline:.3f};\n    cell_leakage_power : {leakage:.1f};", 1)

    # Turn the supply ports into supply pins
    supplies = {name: port["direction"] for name, port in session["ports"].items() if port["direction"] in ("power", "ground")}
    if sorted(supplies.items()) != [("VDD", "power"), ("VSS", "ground")]:
        print(f"views-lib: FAIL: supply ports {supplies}, expected VDD and VSS")
        return 1
    for name, kind in supplies.items():
        block = re.compile(r'    pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : 0\.0000;\n\s*\}' % name)
        pg_type = "primary_power" if kind == "power" else "primary_ground"
        text, count = block.subn(f'    pg_pin("{name}") {{\n      pg_type : {pg_type};\n      voltage_name : {name};\n    }}', text)
        if count != 1:
            print(f"views-lib: FAIL: no plain pin {name} in the model")
            return 1
    text = re.sub(r"(  nom_voltage\s*: [\d.]+;\n)", rf"\1  voltage_map (VDD, {voltage});\n  voltage_map (VSS, 0.0);\n", text, count=1)

    # Add each port's limits after its direction
    missing = []

    def add_limits(match):
        name, direction = match.group(1), match.group(2)
        port = limits.get(name)
        if port is None:
            missing.append(name)
            return match.group(0)
        lines = [match.group(0)]
        indent = match.group(3)
        if "max_transition" in port:
            lines.append(f"{indent}max_transition : {port['max_transition']:.1f};")
        if direction == "output":
            capacitance = float(re.search(r"capacitance : ([\d.]+)", text[match.end():match.end() + 200]).group(1))
            lines.append(f"{indent}max_capacitance : {port['max_capacitance'] - capacitance:.3f};")
        return "\n".join(lines)

    pattern = re.compile(r'pin\("([^"]+)"\) \{\n\s*direction : (input|output);(?=\n(\s*))')
    text, count = pattern.subn(add_limits, text)
    if missing or count != len(limits):
        print(f"views-lib: FAIL: {count} model pins against {len(limits)} ports; without limits: {missing[:5]}")
        return 1
    open(args.out, "w").write(text)
    print(f"views-lib: {args.out}: {count} pins, area {outline:.1f} um2 (cells {float(cells_area.group(1)):.1f}), leakage {leakage / 1e6:.3f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
