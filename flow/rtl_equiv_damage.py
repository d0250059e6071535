#!/usr/bin/env python3
"""Netlist damage for the RTL comparison."""

import argparse
import re
import sys

SWAPS = {"XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "AND2x2": "OR2x2", "OR2x2": "AND2x2",
         "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def say(message):
    print(f"rtl-equiv-damage: {message}", flush=True)


def read_instances(lines):
    """Instances of each module: name, master, first line and pin connections."""
    modules = {}
    current = None
    instance = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            current = modules.setdefault(line.split()[1].split("(")[0], {})
            continue
        if current is None:
            continue
        if instance is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instance = {"master": match.group(1), "line": number, "pins": {}}
                current[match.group(2)] = instance
        if instance is not None:
            for pin, net in PIN.findall(line):
                instance["pins"][pin] = net
            if line.rstrip().endswith(");"):
                instance = None
    return modules


def find_damage(modules, register, depth, nearest, kinds):
    pattern = re.compile(r"^\\" + re.escape(register) + r"(\[(\d+)\])?\$_")
    for module, instances in modules.items():
        drivers = {}
        for name, instance in instances.items():
            net = instance["pins"].get("Y")
            if net:
                drivers[net] = name
        flops = sorted((int(match.group(2) or 0), name) for name in instances
                       if (match := pattern.match(name)) and instances[name]["master"].startswith("DFF"))
        for _, flop in reversed(flops):
            frontier = [instances[flop]["pins"]["D"]]
            seen = set()
            for level in range(1, depth + 1):
                following = []
                for net in frontier:
                    name = drivers.get(net)
                    if name is None or name in seen:
                        continue
                    seen.add(name)
                    master = instances[name]["master"]
                    base, _, corner = master.partition("_ASAP7_75t_")
                    if base in kinds and level >= nearest:
                        return (module, flop, name, instances[name]["line"], master,
                                f"{SWAPS[base]}_ASAP7_75t_{corner}", level)
                    following += [value for pin, value in instances[name]["pins"].items() if pin != "Y"]
                frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", required=True, help="RTL register whose fan-in gets the damage")
    parser.add_argument("--depth", type=int, default=4, help="cells to search back from each flop")
    parser.add_argument("--nearest", type=int, default=1, help="fewest cells between the damage and the flop")
    parser.add_argument("--cells", default=",".join(SWAPS), help="cells that may be swapped, comma separated")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    say(f"reading {args.netlist}")
    found = find_damage(read_instances(lines), args.register, args.depth, args.nearest,
                        set(args.cells.split(",")) & set(SWAPS))
    if found is None:
        say(f"FAIL: no two-input cell to swap within {args.depth} cells of a flop of {args.register}")
        return 1
    module, flop, name, line, old, new, level = found

    # Swap the master on the instance line only
    lines[line] = lines[line].replace(old, new, 1)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"{name} in {module}: {old} -> {new}, {level} cell(s) before flop {flop}")
    say(f"damaged register: {args.register}")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
