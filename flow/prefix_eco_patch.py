#!/usr/bin/env python3
"""Functional patch for the prefix-decision ECO

Compares release 1.0's synthesized netlist with the patched RTL's, register
by register with the registers cut, finds the registers, clock gates, macro
inputs and outputs whose next state ABC does not prove equal, and writes the
edit of
the routed database that puts the new netlist's cones for them in place:
cells to remove, cells to add with a starting place, and pins to connect.
Registers are matched by name. The copied cones end at registers, macros
and ports, since synthesis maps the same logic differently once any of it
changes. A compare point that ABC leaves undecided counts as changed.
"""

import argparse
import collections
import json
import math
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$")
TIE = re.compile(r"^TIE(HI|LO)")
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
PREFIX = "prefix_eco_"
BUFFER = re.compile(r"^BUFx")


def fresh(name):
    """Name of a new net or cell of the edit. The database keeps the
    synchronizers' logic in modules, and a flat name with the hierarchy
    divider in it names a module that does not hold it, so the parasitics
    reader finds no such net (1,931 lines of run 23's parasitics)."""
    return PREFIX + name.replace("/", "_")


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.master, self.pins, self.place, self.ports, self.pin_place = {}, {}, {}, {}, {}
        self.driver, self.loads = {}, collections.defaultdict(list)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] == "I" and len(words) == 6:
                    self.master[words[1]] = words[2]
                    self.pins[words[1]] = {}
                    self.place[words[1]] = (int(words[3]), int(words[4]), words[5])
                elif words[0] == "P" and len(words) == 5:
                    inst, pin, direction, net = words[1:]
                    self.pins[inst][pin] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif words[0] == "Q" and len(words) == 5:
                    self.pin_place[(words[1], words[2])] = (int(words[3]), int(words[4]))
                elif words[0] == "B" and len(words) == 4:
                    port, direction, net = words[1:]
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("", port)
                    else:
                        self.loads[net].append(("", port))
                else:
                    raise Failure(f"{path} line {number}: cannot parse {line.strip()!r}")
        print(f"prefix_eco_patch: {path}: {len(self.master)} cells, {len(self.ports)} ports", flush=True)

    def sequential(self, inst):
        return bool(SEQUENTIAL.match(self.master[inst]))

    def inputs(self, inst):
        return sorted((pin, net) for pin, (direction, net) in self.pins[inst].items() if direction != "OUTPUT")

    def outputs(self, inst):
        return sorted((pin, net) for pin, (direction, net) in self.pins[inst].items() if direction == "OUTPUT")


def functions(libraries):
    """{cell: {output pin: (inputs, code)}} from the Liberty files' function strings."""
    import gzip
    found = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r"\s*\"?([A-Za-z0-9_]+)", chunk).group(1)
            pins = {}
            starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", chunk))
            for index, start in enumerate(starts):
                body = chunk[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(chunk)]
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                if not function:
                    continue
                expression = function.group(1)
                code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                code = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", code))
                pins[start.group(1)] = parse_function(code)
            if pins:
                found.setdefault(cell, pins)
    return found


class Aig:
    """And-inverter graph with structural hashing; literal 0 is false, 1 is true."""

    def __init__(self, inputs):
        self.inputs = {key: 2 * (index + 1) for index, key in enumerate(inputs)}
        self.ands, self.table = [], {}

    def conjoin(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if right == 1:
            return left
        key = (max(left, right), min(left, right))
        if key not in self.table:
            self.ands.append(key)
            self.table[key] = 2 * (len(self.inputs) + len(self.ands))
        return self.table[key]

    def evaluate(self, tree, given):
        kind = tree[0]
        if kind == "name":
            return given[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], given) ^ 1
        left, right = self.evaluate(tree[1], given), self.evaluate(tree[2], given)
        if kind == "and":
            return self.conjoin(left, right)
        return self.conjoin(left ^ 1, right ^ 1) ^ 1

    def differ(self, left, right):
        return self.conjoin(self.conjoin(left, right ^ 1) ^ 1, self.conjoin(left ^ 1, right) ^ 1) ^ 1

    def write(self, path, outputs):
        def number(value):
            data = bytearray()
            while value >= 0x80:
                data.append(value & 0x7F | 0x80)
                value >>= 7
            data.append(value)
            return data

        count = len(self.inputs)
        with open(path, "wb") as handle:
            handle.write(f"aig {count + len(self.ands)} {count} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for index, (first, second) in enumerate(self.ands):
                lhs = 2 * (count + index + 1)
                handle.write(number(lhs - first) + number(first - second))


def parse_function(code):
    """A cell function, with ~ & | and the names ZERO and ONE, as a tree."""
    import ast

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Name):
            return ("const", 0) if node.id == "ZERO" else ("const", 1) if node.id == "ONE" else ("name", node.id)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ("not", walk(node.operand))
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.BitAnd, ast.BitOr)):
            return ("and" if isinstance(node.op, ast.BitAnd) else "or", walk(node.left), walk(node.right))
        raise Failure(f"cannot read the cell function {code!r}")

    return walk(ast.parse(code, mode="eval"))


def leaves(netlist, side):
    """{net: input key} of the nets that the comparison takes as free inputs."""
    found = {}
    for net, (inst, pin) in netlist.driver.items():
        if not inst:
            found[net] = "port " + pin
        elif netlist.sequential(inst):
            found[net] = f"register {inst} {pin}"
    for net in netlist.loads:
        if net not in netlist.driver and net != "-":
            found[net] = f"undriven {side} {net}"
    return found


def cone_literals(netlist, aig, free, cells):
    """{net: literal} of every net of one netlist."""
    literal = {net: aig.inputs[key] for net, key in free.items()}
    waiting, users, ready = {}, collections.defaultdict(list), []
    for inst in netlist.master:
        if netlist.sequential(inst):
            continue
        needed = {net for _, net in netlist.inputs(inst) if net != "-" and net not in literal}
        waiting[inst] = needed
        for net in needed:
            users[net].append(inst)
        if not needed:
            ready.append(inst)
    while ready:
        inst = ready.pop()
        master = netlist.master[inst]
        if master not in cells:
            raise Failure(f"no Liberty function for {master} ({inst})")
        given = {pin: literal.get(net, 0) for pin, net in netlist.inputs(inst)}
        for pin, net in netlist.outputs(inst):
            if net == "-":
                continue
            if pin not in cells[master]:
                raise Failure(f"no Liberty function for {master}/{pin}")
            literal[net] = aig.evaluate(cells[master][pin], given)
            for user in users.pop(net, []):
                waiting[user].discard(net)
                if not waiting[user]:
                    ready.append(user)
    left = [inst for inst, needed in waiting.items() if needed]
    if left:
        raise Failure(f"{len(left)} cells never evaluated (a loop), for example {left[0]}")
    return literal


def endpoints(netlist, literal):
    """{endpoint: {pin: literal}} of every register, clock gate, macro and output port, and each one's clock source."""
    table, clocks = {}, {}
    for inst in netlist.master:
        if not netlist.sequential(inst):
            continue
        pins = {}
        for pin, net in netlist.inputs(inst):
            if pin in ("SI", "SE"):
                continue
            if pin in ("CLK", "clk"):
                clocks[inst] = netlist.driver.get(net)
                continue
            pins[pin] = literal.get(net, 0)
        table[inst] = pins
    for port, (direction, net) in netlist.ports.items():
        if direction != "INPUT":
            table["port:" + port] = {"": literal.get(net, 0)}
    return table, clocks


def compare(old, new, cells, work, conflicts):
    """Endpoints whose next state ABC does not prove equal in the two netlists."""
    import os
    import subprocess
    free_old, free_new = leaves(old, "old"), leaves(new, "new")
    aig = Aig(sorted(set(free_old.values()) | set(free_new.values())))
    old_end, old_clock = endpoints(old, cone_literals(old, aig, free_old, cells))
    new_end, new_clock = endpoints(new, cone_literals(new, aig, free_new, cells))
    points, outputs = [], []
    for name in sorted(set(old_end) & set(new_end)):
        if old_end[name].keys() != new_end[name].keys():
            points.append((name, None))
            continue
        for pin in sorted(old_end[name]):
            points.append((name, pin))
            outputs.append(aig.differ(old_end[name][pin], new_end[name][pin]))
    print(f"prefix_eco_patch: miter of {len(aig.ands)} and gates, {len(outputs)} compare points", flush=True)
    miter, rest, log = (os.path.join(work, name) for name in ("miter.aig", "proved.aig", "abc.log"))
    aig.write(miter, outputs)
    script = f"&r {miter}; &st; &fraig -x -C {conflicts}; &sat -a -z -C {conflicts}; &w {rest}"
    with open(log, "w") as handle:
        done = subprocess.run(["yosys-abc", "-c", script], stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        raise Failure(f"ABC exited with {done.returncode}; see {log}")
    with open(rest, "rb") as handle:
        header = handle.readline().split()
        if len(header) != 6 or header[0] != b"aig" or int(header[4]) != len(outputs):
            raise Failure(f"{rest}: expected {len(outputs)} outputs, header {header}")
        for _ in range(int(header[3])):
            handle.readline()
        proved = [int(handle.readline().split()[0]) == 0 for _ in range(len(outputs))]
    changed = {name for name, pin in points if pin is None}
    index = 0
    for name, pin in points:
        if pin is None:
            continue
        if not proved[index]:
            changed.add(name)
        index += 1
    for name in new_clock:
        if name in old_clock and new_clock[name] != old_clock[name]:
            raise Failure(f"the clock of {name} changed")
    print(f"prefix_eco_patch: {len(outputs) - sum(proved)} of {len(outputs)} compare points not proved equal", flush=True)
    return changed, set(old_end), set(new_end), {(name, pin) for (name, pin), ok in
                                                  zip([point for point in points if point[1] is not None], proved) if not ok}


def scan_twin(master):
    match = PLAIN_FLOP.match(master)
    if not match:
        raise Failure(f"new register cell {master} has no scan twin")
    edge, drive, vt = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{vt}"


def trace_chains(final, chain_report):
    """[(domain, [flops from head to tail])] of each scan chain of the routed database."""
    previous = {}
    for inst, master in final.master.items():
        if not SCAN_FLOP.match(master):
            continue
        net = final.pins[inst]["SI"][1]
        for _ in range(64):
            source = final.driver.get(net)
            if source is None:
                raise Failure(f"SI of {inst} is undriven")
            cell, pin = source
            if not cell:
                previous[inst] = None
                break
            if SCAN_FLOP.match(final.master[cell]):
                previous[inst] = cell
                break
            if not THROUGH.match(final.master[cell]):
                raise Failure(f"SI of {inst} comes from {cell} ({final.master[cell]})")
            net = final.inputs(cell)[0][1]
        else:
            raise Failure(f"SI of {inst} runs through more than 64 buffers")
    following = {}
    for inst, before in previous.items():
        if before is not None:
            following[before] = inst
    chains = []
    with open(chain_report) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            index, domain, length, head, tail = words
            head = db_name(head)
            flops = [head]
            while flops[-1] in following:
                flops.append(following[flops[-1]])
            if len(flops) != int(length) or flops[-1] != db_name(tail):
                raise Failure(f"chain {index}: traced {len(flops)} flops to {flops[-1]}, the report says {length} to {tail}")
            chains.append((domain, flops))
    return chains


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def report_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="dump of release 1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="dump of the patched RTL's synthesized netlist")
    parser.add_argument("--final", required=True, help="dump of release 1.0's routed database")
    parser.add_argument("--chains", required=True, help="scan chain report of release 1.0")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--work", required=True, help="folder for the miter and ABC's log")
    parser.add_argument("--conflicts", type=int, default=2000, help="ABC's conflict limit for each compare point")
    parser.add_argument("--max-chain", type=int, default=800)
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    parser.add_argument("--chains-out", required=True, help="scan chain report of the patched database")
    args = parser.parse_args()

    try:
        old, new, final = Netlist(args.old), Netlist(args.new), Netlist(args.final)
        cells = functions(args.liberty)
        changed_set, old_end, new_end, unequal = compare(old, new, cells, args.work, args.conflicts)
        added = sorted(name for name in new_end if name not in old_end)
        removed = sorted(name for name in old_end if name not in new_end)
        changed = sorted(changed_set)
        for name in added + removed + changed:
            if name.startswith("port:"):
                raise Failure(f"output {name[5:]} changed; the edit handles registers and macros only")
        for name in added + removed:
            if not PLAIN_FLOP.match((new.master if name in new.master else old.master)[name]):
                raise Failure(f"{name} ({(new.master if name in new.master else old.master)[name]}) is added or removed, "
                              "and only plain registers can be")
        for name in added:
            if name in final.master:
                raise Failure(f"new register {name} is already in the routed database")
        for name in removed + changed:
            if name not in final.master:
                raise Failure(f"register {name} of release 1.0 is not in the routed database")
        print(f"prefix_eco_patch: {len(changed)} registers changed, {len(added)} added, {len(removed)} removed", flush=True)

        # Build the new cones, reusing unchanged nets
        cells, nets, net_of = {}, [], {}
        ties = 0

        def final_net(net):
            """The routed database's net for a net of the patched netlist."""
            nonlocal ties
            if net in net_of:
                return net_of[net]
            source = new.driver.get(net)
            if source is None:
                raise Failure(f"net {net} of the patched netlist is undriven")
            inst, pin = source
            if not inst:
                # Past the port's input buffer, where the flow put one: the
                # new cones read a port as release 1.0's logic does, and
                # sign-off's electrical check finds no port that meets logic
                # unbuffered (run 23 joined 8 ahb_hwdata ports to new cells)
                found = final.ports[pin][1]
                loads = final.loads.get(found, [])
                if len(loads) == 1 and loads[0][0] and BUFFER.match(final.master[loads[0][0]]):
                    found = final.outputs(loads[0][0])[0][1]
            elif new.sequential(inst) and inst not in added:
                if inst not in final.pins or pin not in final.pins[inst]:
                    raise Failure(f"{inst}/{pin} of the patched netlist is not in the routed database")
                found = final.pins[inst][pin][1]
                if found == "-":
                    raise Failure(f"{inst}/{pin} drives nothing in the routed database")
            elif inst in added:
                found = fresh(net)
                nets.append(found)
            else:
                found = None
            if found is not None:
                net_of[net] = found
                return found
            return None

        def build(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if final_net(top) is not None:
                    stack.pop()
                    continue
                inst, pin = new.driver[top]
                waiting = [source for _, source in new.inputs(inst) if source != "-" and final_net(source) is None]
                if waiting and not TIE.match(new.master[inst]):
                    stack.extend(waiting)
                    continue
                name = fresh(inst)
                connections = {}
                for input_pin, source in new.inputs(inst):
                    if source != "-":
                        connections[input_pin] = final_net(source)
                for output_pin, target in new.outputs(inst):
                    if target != "-":
                        connections[output_pin] = fresh(target)
                        net_of[target] = fresh(target)
                        nets.append(fresh(target))
                cells[name] = {"master": new.master[inst], "pins": connections}
                stack.pop()

        connect = []
        for name in changed:
            for pin, net in new.inputs(name):
                if pin in ("SI", "SE", "CLK", "clk"):
                    continue
                if (name, pin) not in unequal:
                    continue
                build(net)
                connect.append((name, pin, final_net(net)))
        flops = {}
        for name in added:
            if new.master[name].startswith("fakeram"):
                raise Failure(f"new macro {name}")
            pins = {}
            for pin, net in new.inputs(name):
                if pin == "CLK":
                    continue
                build(net)
                pins[pin] = final_net(net)
            pins["QN"] = final_net(new.pins[name]["QN"][1])
            clock = new.pins[name]["CLK"][1]
            siblings = [inst for inst, pin in new.loads[clock] if pin == "CLK" and inst in final.master and inst not in added]
            if not siblings:
                raise Failure(f"new register {name}: no register of the routed database shares its clock {clock}")
            flops[name] = {"master": scan_twin(new.master[name]), "pins": pins, "siblings": siblings}

        # Chains: the flop after a run of removed flops takes the scan input of the run's first
        chains = trace_chains(final, args.chains)
        bridge = []
        for index, (domain, members) in enumerate(chains):
            for position, flop in enumerate(members):
                if flop in removed and (position + 1 == len(members)):
                    raise Failure(f"removed register {flop} ends scan chain {index}")
                if flop not in removed and position and members[position - 1] in removed:
                    first = position - 1
                    while first and members[first - 1] in removed:
                        first -= 1
                    bridge.append((flop, final.pins[members[first]]["SI"][1]))
            chains[index] = (domain, [flop for flop in members if flop not in removed])

        # Cells of the routed database that no longer drive anything
        cut = {(name, pin) for name, pin, _ in connect} | {(name, "SI") for name, _ in bridge}
        candidates = set(removed)
        frontier = [net for name in removed for _, net in final.inputs(name)]
        frontier += [final.pins[name][pin][1] for name, pin in cut]
        while frontier:
            net = frontier.pop()
            source = final.driver.get(net)
            if source is None or not source[0] or source[0] in candidates:
                continue
            inst = source[0]
            if final.sequential(inst):
                continue
            candidates.add(inst)
            frontier += [net for _, net in final.inputs(inst)]

        # Take the scan hop buffers after each removed flop too
        for name in removed:
            frontier = [net for _, net in final.outputs(name)]
            while frontier:
                net = frontier.pop()
                for load, pin in final.loads.get(net, []):
                    if load and load not in candidates and THROUGH.match(final.master[load]):
                        candidates.add(load)
                        frontier += [out for _, out in final.outputs(load)]
        reused = set(net_of.values())
        dead = set(candidates)
        changed_any = True
        while changed_any:
            changed_any = False
            for inst in list(dead):
                if inst in removed:
                    continue
                alive = any(net in reused or any(load not in dead and (load, pin) not in cut for load, pin in final.loads[net])
                            for _, net in final.outputs(inst) if net != "-")
                if alive:
                    dead.discard(inst)
                    changed_any = True

        # Starting places: anchored on the cells of the routed database that each new cell meets
        place = {}
        anchors = collections.defaultdict(list)
        members_of = collections.defaultdict(set)
        every = {**cells, **flops}
        for name, cell in every.items():
            for pin, net in cell["pins"].items():
                members_of[net].add(name)
        for name, pin, net in connect:
            members_of[net].add(name)
        def point(inst, pin):
            return final.pin_place.get((inst, pin), final.place[inst][:2])

        for net, members in members_of.items():
            points = []
            source = final.driver.get(net)
            if source and source[0] and source[0] in final.place:
                points.append(point(*source))
            for load, pin in final.loads.get(net, []):
                if load and load not in dead and load in final.place:
                    points.append(point(load, pin))
            for member in members:
                if member in final.place:
                    points.append(final.place[member][:2])
            for member in members:
                if member in every:
                    anchors[member].extend(points[:16])
        neighbours = collections.defaultdict(set)
        for net, members in members_of.items():
            inside = [member for member in members if member in every]
            if len(inside) <= 32:
                for member in inside:
                    neighbours[member].update(other for other in inside if other != member)
        centre = tuple(sum(final.place[name][axis] for name in changed) / max(1, len(changed)) for axis in (0, 1))
        for name in every:
            points = anchors[name]
            place[name] = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1)) if points else centre
        for _ in range(30):
            update = {}
            for name in every:
                points = list(anchors[name]) + [place[other] for other in neighbours[name]]
                if points:
                    update[name] = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))
            place.update(update)

        # New flops join the chain of the nearest scan flop of their own clock
        # domain with room, ahead of that flop, so a chain never changes clock
        # and never ends on a new synchronizer stage
        room = {index: args.max_chain - len(members) for index, (domain, members) in enumerate(chains)}
        where = {flop: index for index, (domain, members) in enumerate(chains) for flop in members}
        stitch = []
        for name in sorted(flops):
            x, y = place[name]
            domains = {chains[where[sibling]][0] for sibling in flops[name]["siblings"] if sibling in where}
            if len(domains) != 1:
                raise Failure(f"new register {name}: its clock's registers lie in chains of {len(domains)} domains")
            best = None
            for flop, index in where.items():
                if room[index] <= 0 or chains[index][0] not in domains:
                    continue
                fx, fy = final.place[flop][:2] if flop in final.place else place[flop]
                distance = abs(fx - x) + abs(fy - y)
                if best is None or distance < best[0]:
                    best = (distance, flop, index)
            if best is None:
                raise Failure(f"no chain of {min(domains)} has room for {name}")
            _, flop, index = best
            domain, members = chains[index]
            members.insert(members.index(flop), name)
            room[index] -= 1
            where[name] = index
            stitch.append((name, flop))

        # Write the edit
        with open(args.tcl, "w") as out:
            out.write("# Generated by flow/prefix_eco_patch.py; do not edit\n")
            for name in sorted(dead):
                out.write(f"prefix_eco_remove {{{name}}}\n")
            for net in sorted(set(nets)):
                out.write(f"prefix_eco_net {{{net}}}\n")
            for name in sorted(cells):
                x, y = place[name]
                out.write(f"prefix_eco_cell {{{name}}} {cells[name]['master']} {int(x)} {int(y)}\n")
                for pin, net in sorted(cells[name]["pins"].items()):
                    out.write(f"prefix_eco_connect {{{name}}} {pin} {{{net}}}\n")
            for name in sorted(flops):
                x, y = place[name]
                out.write(f"prefix_eco_cell {{{name}}} {flops[name]['master']} {int(x)} {int(y)}\n")
                for pin, net in sorted(flops[name]["pins"].items()):
                    out.write(f"prefix_eco_connect {{{name}}} {pin} {{{net}}}\n")
                siblings = " ".join(f"{{{sibling}}}" for sibling in flops[name]["siblings"])
                out.write(f"prefix_eco_clock {{{name}}} {{{siblings}}}\n")
            for name, pin, net in connect:
                out.write(f"prefix_eco_connect {{{name}}} {pin} {{{net}}}\n")
            for after, net in bridge:
                out.write(f"prefix_eco_connect {{{after}}} SI {{{net}}}\n")
            for name, flop in stitch:
                out.write(f"prefix_eco_stitch {{{name}}} {{{flop}}}\n")
        with open(args.chains_out, "w") as out:
            for index, (domain, members) in enumerate(chains):
                out.write(f"{index} {domain} {len(members)} {report_name(members[0])} {report_name(members[-1])}\n")
        summary = {
            "registers_changed": len(changed), "registers_added": len(added), "registers_removed": len(removed),
            "cells_added": len(cells) + len(flops), "cells_removed": len(dead), "nets_added": len(set(nets)),
            "pins_reconnected": len(connect) + len(bridge) + 2 * len(stitch), "nets_reused": len(reused),
            "changed": changed, "added": added, "removed": removed,
            "removed_cells": sorted(dead), "added_cells": sorted(every),
            "added_masters": dict(collections.Counter(cell["master"] for cell in every.values())),
        }
        with open(args.summary, "w") as out:
            json.dump(summary, out, indent=1)
        print(f"prefix_eco_patch: {len(every)} cells to add ({len(flops)} registers), {len(dead)} to remove, "
              f"{len(set(nets))} new nets, {len(connect)} register pins and {len(bridge)} scan inputs reconnected, "
              f"{len(stitch)} new flops stitched", flush=True)
    except Failure as error:
        print(f"prefix_eco_patch: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
