#!/usr/bin/env python3
"""Timing models against the flat block and in a wrapper design."""

import argparse
import bisect
import fnmatch
import json
import pathlib
import re
import subprocess
import sys
import tomllib

TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}


def parse_liberty(text):
    """Groups of a Liberty file as (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, arguments, attributes, children)
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                while position < len(tokens) and tokens[position] != ";" and tokens[position] not in "{}" and tokens[position + 1] != ":":
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[token] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(token, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(token, values)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{token}'")
        raise ValueError("unterminated group")

    if not tokens or tokens[0] != "library":
        raise ValueError("not a Liberty library")
    position = 1
    assert tokens[position] == "("
    name = tokens[position + 1].strip('"')
    position += 4
    return group("library", [name])


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, load):
    """A one-axis table at the load, interpolated or extrapolated linearly."""
    values = numbers(table[2]["values"]) if isinstance(table[2].get("values"), list) else None
    if values is None:
        raise ValueError("table without values")
    if "index_1" not in table[2]:
        return values[0]
    index = numbers(table[2]["index_1"])
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


def model_arcs(path):
    """Pins and arcs of the one cell of a model file."""
    library = parse_liberty(open(path).read())
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    pins = {}
    members = [child for bus in cells[0][3] if bus[0] == "bus" for child in bus[3]]
    for pin in cells[0][3] + members:
        if pin[0] != "pin":
            continue
        arcs = []
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            tables = {child[0]: child for child in timing[3]}
            arcs.append((timing[2].get("related_pin", ""), timing[2].get("timing_type", ""), tables))
        pins[pin[1][0]] = {"direction": pin[2].get("direction"), "attributes": pin[2], "arcs": arcs}
    return cells[0], pins


def compare(pins, flat, absolute, relative):
    """Differences between the model's arcs and the flat block's figures."""
    problems = []
    compared = 0
    worst = (0.0, "")

    def judge(what, model, block):
        nonlocal compared, worst
        compared += 1
        difference = model - block
        if abs(difference) > abs(worst[0]):
            worst = (difference, what)
        if abs(difference) > max(absolute, relative * abs(block)):
            problems.append(f"{what}: model {model:.2f} ps, block {block:.2f} ps")

    # Inputs: every margin of the block has its arc, and no arc is without one
    for port, margins in flat["inputs"].items():
        arcs = pins.get(port, {}).get("arcs", [])
        seen = set()
        for key, block in margins.items():
            clock, side, rf = key.split("/")
            tables = [t for related, kind, t in arcs if related == clock and kind == TIMING_TYPES[side]]
            table = tables[0].get(f"{rf}_constraint") if tables else None
            if table is None:
                problems.append(f"{port}: {side} {rf} against {clock} is {block:.2f} ps in the block and missing in the model")
                continue
            seen.add((clock, TIMING_TYPES[side], rf))
            judge(f"{port} {side} {rf} against {clock}", table_value(table, 0.0), block)
        for related, kind, tables in arcs:
            for rf in ("rise", "fall"):
                if f"{rf}_constraint" in tables and (related, kind, rf) not in seen:
                    problems.append(f"{port}: the model has {kind} {rf} against {related}, which the block does not time")

    # Outputs without an outside load
    for port, delays in flat["outputs"].items():
        arcs = pins.get(port, {}).get("arcs", [])
        for key, block in delays.items():
            clock, rf = key.split("/")
            tables = [t for related, kind, t in arcs if related == clock and kind == "rising_edge"]
            table = tables[0].get(f"cell_{rf}") if tables else None
            if table is None:
                problems.append(f"{port}: clock-to-output {rf} from {clock} is {block:.2f} ps in the block and missing in the model")
                continue
            # Evaluate at the pin's own capacitance, the net that the flat block's arrival drives
            net = float(pins[port]["attributes"].get("capacitance", 0.0))
            judge(f"{port} {rf} from {clock} at {net:.1f} fF", table_value(table, net), block)
        for related, kind, tables in arcs:
            if kind == "rising_edge" and not any(key.startswith(f"{related}/") for key in delays):
                problems.append(f"{port}: the model has a clock-to-output arc from {related}, which the block does not time")
    return problems, compared, worst


def budgets(limits_path, ports):
    """The specification's mission-mode clocks and port budgets, in ps."""
    limits = tomllib.load(open(limits_path, "rb"))
    clocks = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock.get("modes", ["func"]) and clock["name"] != "*":
            clocks[clock["name"]] = {"period": clock["period_ns"] * 1000,
                                     "hold": clock["uncertainty_ns"][0] * 1000,
                                     "setup": clock["uncertainty_ns"][1] * 1000}
    found = {}
    for entry in limits["timing"]["port"]:
        if "func" not in entry.get("modes", ["func"]) or "input_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if names == ["*"]:
            continue
        for port in ports:
            if any(fnmatch.fnmatchcase(port, name) for name in names):
                found.setdefault(port, {"input": entry["input_ns"][1] * 1000, "output": entry["output_ns"][1] * 1000})
    return clocks, found


def wrapper(cell, pins, out, clocks, port_budgets, flat, driver_library, sta):
    """Run the model in a wrapper design under the budgets; return the problems."""
    problems = []
    buses = {}
    for name in pins:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, set())
        if bit is not None:
            buses[base].add(bit)
    declarations = []
    connections = []
    for base, bits in sorted(buses.items()):
        member = f"{base}[{min(bits)}]" if bits else base
        direction = "input" if pins[member]["direction"] == "input" else "output"
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    verilog = out / "iqa_wrapper.v"
    verilog.write_text("// Wrapper of the iqa model, written by flow/views_check_model.py\n"
                       "module iqa_wrapper (\n  " + ",\n  ".join(sorted(buses)) + "\n);\n"
                       + "\n".join(declarations) + "\n\n  iqa u_iqa (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")

    # Constrain the ports as the chip would: the outside registers see their clock at the block's mean arrival
    lines = [f"read_liberty {out / 'model.lib'}", f"read_liberty {driver_library}",
             f"read_verilog {verilog}", "link_design iqa_wrapper"]
    for name, clock in clocks.items():
        lines += [f"create_clock -name {name} -period {clock['period']} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {name}]"]
    # Propagate the clocks, since OpenSTA takes a model's clock tree delay out of its arcs on an ideal clock
    groups = " ".join(f"-group {name}" for name in clocks)
    lines += ["set_propagated_clock [all_clocks]",
              f"set_clock_groups -asynchronous {groups}",
              "set_case_analysis 0 [get_ports {scan_en test_mode}]",
              "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]",
              "set_load 10.0 [all_outputs]",
              "set_timing_derate -early 0.95 -cell_delay", "set_timing_derate -late 1.05 -cell_delay",
              "set_timing_derate -early 0.95 -net_delay", "set_timing_derate -late 1.05 -net_delay"]
    constrained = 0
    for name, pin in sorted(pins.items()):
        if name in clocks or name in ("scan_en", "test_mode"):
            continue
        related = sorted({arc[0] for arc in pin["arcs"]})
        if not related:
            continue
        for clock in related:
            mean = flat["clocks"][clock]["mean"]
            budget = port_budgets.get(name)
            if pin["direction"] == "input":
                late = mean + (budget["input"] if budget else 0.0)
                lines += [f"set_input_delay -clock {clock} -max {late:.2f} -add_delay [get_ports {{{name}}}]",
                          f"set_input_delay -clock {clock} -min {mean:.2f} -add_delay [get_ports {{{name}}}]"]
            else:
                late = (budget["output"] if budget else 0.0) - mean
                lines += [f"set_output_delay -clock {clock} -max {late:.2f} -add_delay [get_ports {{{name}}}]",
                          f"set_output_delay -clock {clock} -min {-mean:.2f} -add_delay [get_ports {{{name}}}]"]
        if not budget_or_exempt(name, port_budgets):
            problems.append(f"{name} has arcs but no budget")
        if name.startswith(("rst_", "scan_")):
            direction = "-from" if pin["direction"] == "input" else "-to"
            lines.append(f"set_false_path -hold {direction} [get_ports {{{name}}}]")
        constrained += 1
    lines += ["report_checks -path_delay max -group_path_count 1 -format end",
              "report_checks -path_delay min -group_path_count 1 -format end",
              "puts \"setup [sta::format_time [sta::worst_slack_cmd max] 3]\"",
              "puts \"hold [sta::format_time [sta::worst_slack_cmd min] 3]\"",
              "check_setup -verbose -unconstrained_endpoints"]
    script = out / "wrapper.tcl"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    (out / "wrapper.log").write_text(result.stdout + result.stderr)
    slacks = dict(re.findall(r"^(setup|hold) (\S+)$", result.stdout, re.M))
    if result.returncode != 0 or set(slacks) != {"setup", "hold"} or "Error" in result.stdout + result.stderr:
        problems.append(f"the wrapper's STA run failed (see {out / 'wrapper.log'})")
        return problems, {}
    for side, slack in slacks.items():
        print(f"  wrapper: worst {side} slack {float(slack):.2f} ps over {constrained} constrained ports")
        if float(slack) < 0:
            problems.append(f"the wrapper misses {side} by {-float(slack):.2f} ps (see {out / 'wrapper.log'})")
    if "nconstrained" in result.stdout:
        problems.append(f"the wrapper has unconstrained endpoints (see {out / 'wrapper.log'})")
    return problems, slacks


def budget_or_exempt(name, port_budgets):
    return name in port_budgets or name.startswith(("rst_", "scan_"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the Liberty view")
    parser.add_argument("--flat", required=True, help="flat.json of flow/views_check_model.tcl in the same corner")
    parser.add_argument("--limits", required=True, help="the specification's limits (clocks and port budgets)")
    parser.add_argument("--driver-library", required=True, help="the corner's Liberty file with the driving buffer")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    try:
        flat = json.load(open(args.flat))
        cell, pins = model_arcs(args.model)
    except (OSError, ValueError, KeyError) as error:
        print(f"check-views-timing: FAIL: {error}")
        return 1
    print(f"check-views-timing: {args.model} against {args.flat} (corner {flat['corner']}), tolerance "
          f"{args.tolerance_ps} ps or {args.tolerance_pct}%")

    # Compare every arc with the flat block
    found, compared, worst = compare(pins, flat, args.tolerance_ps, args.tolerance_pct / 100)
    problems += found
    print(f"  {compared} arcs compared, largest difference {worst[0]:+.2f} ps ({worst[1]})")
    silent = sorted(name for name, pin in pins.items() if pin["direction"] == "input" and not pin["arcs"]
                    and name not in flat["clocks"])
    print(f"  inputs without arcs in model and block: {', '.join(silent) or 'none'}")
    for name in silent:
        if flat["inputs"].get(name):
            problems.append(f"{name} has no arc in the model but is timed in the block")

    # Read the model in a wrapper with the specification's budgets
    (out / "model.lib").write_text(open(args.model).read())
    clocks, port_budgets = budgets(args.limits, pins)
    missing = sorted(set(clocks) - set(flat["clocks"]))
    if missing:
        problems.append(f"clocks {missing} of the specification are not in the block")
    else:
        found, slacks = wrapper(cell, pins, out, clocks, port_budgets, flat, args.driver_library, args.sta)
        problems += found

    for problem in problems[:40]:
        print(f"  error: {problem}")
    if len(problems) > 40:
        print(f"  error: and {len(problems) - 40} more")
    if problems:
        print(f"check-views-timing: FAIL: {len(problems)} problems with {args.model}")
        return 1
    print(f"check-views-timing: PASS: {args.model} agrees with the block and meets the budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
