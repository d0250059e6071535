#!/usr/bin/env python3
"""RTL to netlist equivalence check."""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

CLOCK_GATE = "ICGx1_ASAP7_75t_L"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
FLOPS = {"$_DFF_P_": 1, "$_DFF_N_": 0}
ROUNDS = 8


class Failure(Exception):
    pass


LOG = []
RUNNERS = []


def say(message):
    line = f"check-rtl-equiv: {message}"
    print(line, flush=True)
    for handle in LOG:
        handle.write(line + "\n")
        handle.flush()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Tool runs

class Runner:
    def __init__(self, work, deadline):
        self.work = work
        self.deadline = deadline
        self.processes = []

    def start(self, name, command, log):
        handle = open(os.path.join(self.work, log), "w")
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=self.work)
        self.processes.append(process)
        return {"name": name, "process": process, "log": os.path.join(self.work, log), "handle": handle,
                "started": time.time()}

    def stop(self):
        for process in self.processes:
            if process.poll() is None:
                process.kill()

    def yosys(self, name, script):
        path = os.path.join(self.work, f"{name}.ys")
        with open(path, "w") as handle:
            handle.write(script)
        return self.start(name, ["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], f"{name}.out")

    def wait(self, runs, watch=None):
        pending = list(runs)
        while pending:
            if time.time() > self.deadline:
                for run in pending:
                    run["process"].kill()
                raise Failure("time limit reached in " + ", ".join(run["name"] for run in pending))
            for run in list(pending):
                if run["process"].poll() is None:
                    continue
                pending.remove(run)
                run["handle"].close()
                say(f"{run['name']} took {time.time() - run['started']:.0f} s")
                if run["process"].returncode:
                    for other in pending:
                        other["process"].kill()
                    tail = open(run["log"]).read().strip().splitlines()[-3:]
                    raise Failure(f"{run['name']} exited with code {run['process'].returncode}"
                                  f" (see {run['log']}): " + " | ".join(tail))
            if watch:
                watch()
            if pending:
                time.sleep(1)


# RTLIL reading

class Module:
    """Wires, flops, black boxes and aliases of one flat RTLIL module."""

    def __init__(self, path, keep):
        self.path = path
        self.wires = {}
        self.inputs = set()
        self.ports = {}
        self.cells = {}
        self.types = {}
        self.parent = {}
        self.lines = None
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        modules = [line for line in self.lines if line.startswith("module ")]
        if len(modules) != 1:
            raise Failure(f"{path}: expected one module, found {len(modules)}")
        cell = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "wire":
                self.add_wire(words, number)
            elif key == "cell":
                if len(words) != 3:
                    raise Failure(f"{path}:{number + 1}: cannot read '{line.strip()}'")
                kind, name = words[1], words[2]
                self.types[kind] = self.types.get(kind, 0) + 1
                cell = None
                if keep(kind):
                    cell = {"type": kind, "line": number, "ports": {}, "text": {}}
                    self.cells[name] = cell
            elif key == "end":
                if cell is not None:
                    cell["end"] = number
                cell = None
            elif key == "connect" and line.startswith("    "):
                if cell is not None:
                    port = words[1]
                    cell["ports"][port] = self.bits(words[2:], number)
                    cell["ports"][port + ":line"] = number
                    cell["text"][port] = line.split(None, 2)[2]
            elif key == "connect":
                left, rest = self.sig(words[1:], number)
                right, rest = self.sig(rest, number)
                if rest or len(left) != len(right):
                    raise Failure(f"{path}:{number + 1}: cannot read '{line.strip()}'")
                for one, two in zip(left, right):
                    if not isinstance(one, tuple):
                        one, two = two, one
                    if isinstance(two, str) and two[-1] in "01":
                        two = ("", two[-1])
                    if isinstance(one, tuple) and isinstance(two, tuple):
                        self.union(one, two)
            elif key in ("module", "attribute", "parameter", "end", "autoidx", "memory", "process",
                         "switch", "case", "sync", "update", "assign"):
                if key in ("memory", "process"):
                    raise Failure(f"{path}:{number + 1}: unexpected '{key}' in a flat netlist")
            else:
                raise Failure(f"{path}:{number + 1}: cannot read '{line.strip()}'")

    def add_wire(self, words, number):
        width, offset, upto, direction = 1, 0, False, None
        index = 1
        while index < len(words) - 1:
            word = words[index]
            if word in ("width", "offset"):
                value = int(words[index + 1])
                if word == "width":
                    width = value
                else:
                    offset = value
                index += 2
            elif word in ("input", "output", "inout"):
                direction = word
                index += 2
            elif word in ("upto", "signed"):
                upto = upto or word == "upto"
                index += 1
            else:
                raise Failure(f"{self.path}:{number + 1}: cannot read wire '{' '.join(words)}'")
        name = words[-1]
        self.wires[name] = (width, offset, upto)
        if direction:
            self.ports[name] = (direction, number)
        if direction == "input":
            self.inputs.add(name)

    def sig(self, tokens, number):
        if not tokens:
            raise Failure(f"{self.path}:{number + 1}: missing signal")
        token = tokens[0]
        if token == "{":
            bits = []
            rest = tokens[1:]
            while rest and rest[0] != "}":
                part, rest = self.sig(rest, number)
                bits = part + bits
            if not rest:
                raise Failure(f"{self.path}:{number + 1}: unclosed concatenation")
            return bits, rest[1:]
        match = re.fullmatch(r"(\d+)'([01xzm-]*)", token)
        if match:
            width, given = int(match.group(1)), match.group(2)
            fill = given[0] if given and given[0] in "xz" else "0"
            given = given.rjust(width, fill)[-width:] if width else ""
            return [f"const:{bit}" for bit in reversed(given)], tokens[1:]
        if re.fullmatch(r"-?\d+", token):
            value = int(token) & 0xFFFFFFFF
            return [f"const:{(value >> bit) & 1}" for bit in range(32)], tokens[1:]
        if token not in self.wires:
            raise Failure(f"{self.path}:{number + 1}: unknown wire {token}")
        width, offset, upto = self.wires[token]
        rest = tokens[1:]
        if rest and rest[0].startswith("["):
            match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest[0])
            if not match:
                raise Failure(f"{self.path}:{number + 1}: cannot read slice {rest[0]}")
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) is not None else high
            indices = [self.index(token, value) for value in range(low, high + 1)]
            return [(token, index) for index in indices], rest[1:]
        return [(token, index) for index in range(width)], rest

    def index(self, name, value):
        width, offset, upto = self.wires[name]
        index = (offset + width - 1 - value) if upto else value - offset
        if not 0 <= index < width:
            raise Failure(f"{self.path}: bit {value} outside {name}")
        return index

    def bits(self, tokens, number):
        bits, rest = self.sig(tokens, number)
        if rest:
            raise Failure(f"{self.path}:{number + 1}: cannot read connection {' '.join(tokens)}")
        return bits

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, one, two):
        one, two = self.find(one), self.find(two)
        if one[0] == "":
            one, two = two, one
        if one != two:
            self.parent[one] = two

    def names(self):
        """Net root to the one-bit public wires on that net."""
        found = {}
        for name, (width, _, _) in self.wires.items():
            if width == 1 and name.startswith("\\"):
                found.setdefault(self.find((name, 0)), []).append(name)
        return found

    def sources(self, clock_gate):
        """Net root to its source: an input port bit or a clock gate output."""
        found = {}
        for name in self.inputs:
            width = self.wires[name][0]
            for index in range(width):
                label = name[1:] if width == 1 else f"{name[1:]}[{index}]"
                found[self.find((name, index))] = f"port {label}"
        for name, cell in self.cells.items():
            if cell["type"] == clock_gate:
                for bit in cell["ports"].get("\\GCLK", []):
                    if isinstance(bit, tuple):
                        found[self.find(bit)] = f"clock gate {plain(name)}"
        return found



# Register matching

def gold_registers(gold):
    """Net root of each RTL flop output to its cell, clock source and clock edge."""
    sources = gold.sources("\\" + CLOCK_GATE)
    registers = {}
    for name, cell in gold.cells.items():
        if cell["type"] not in FLOPS:
            continue
        clock = cell["ports"]["\\C"]
        state = cell["ports"]["\\Q"]
        if len(clock) != 1 or not isinstance(clock[0], tuple) or len(state) != 1 or not isinstance(state[0], tuple):
            raise Failure(f"RTL flop {plain(name)} has no single clock and output bit")
        source = sources.get(gold.find(clock[0]), f"net {plain(clock[0][0])}")
        registers[gold.find(state[0])] = (name, source, FLOPS[cell["type"]])
    return registers


def match_registers(gold, gate):
    """Pair each netlist flop with the RTL register bit that its instance is named after."""
    registers = gold_registers(gold)
    sources = gate.sources("\\" + CLOCK_GATE)
    matched = {}
    gate_only = []
    clock_errors = []
    for name, cell in sorted(gate.cells.items()):
        if cell["type"] not in FLOPS:
            continue
        state = cell["ports"]["\\Q"]
        clock = cell["ports"]["\\C"]
        if len(state) != 1 or not isinstance(state[0], tuple) or not plain(state[0][0]).endswith(".IQN"):
            raise Failure(f"netlist flop {plain(name)} does not drive a Liberty state IQN")
        instance = plain(state[0][0])[:-len(".IQN")]
        register = instance.rsplit("$_", 1)[0]
        wire = "\\" + register
        root = gold.find((wire, 0)) if wire in gold.wires and gold.wires[wire][0] == 1 else None
        if root not in registers or registers[root][0] in matched:
            gate_only.append((name, instance))
            continue
        gold_cell, gold_source, gold_edge = registers[root]
        source = sources.get(gate.find(clock[0]), f"net {plain(clock[0][0])}")
        edge = FLOPS[cell["type"]]
        if (source, edge) != (gold_source, gold_edge):
            clock_errors.append(f"{register}: RTL clock {gold_source} ({'rise' if gold_edge else 'fall'}),"
                                f" netlist clock {source} ({'rise' if edge else 'fall'})")
        matched[gold_cell] = (register, name)
    names = gold.names()
    gold_only = {}
    for root, (cell, _, _) in registers.items():
        if cell not in matched:
            public = sorted(names.get(root, []))
            gold_only[cell] = plain(public[0]) if public else plain(cell)
    return matched, gate_only, gold_only, clock_errors


def guesses(gold_only, optimized, matched):
    """Constant or paired register that Yosys's synthesis merges each RTL-only register into."""
    registers = {register for register, _ in matched.values()}
    names = optimized.names()
    flop_roots = set()
    for cell in optimized.cells.values():
        for bit in cell["ports"].get("\\Q", []):
            if isinstance(bit, tuple):
                flop_roots.add(optimized.find(bit))
    found = {}
    for cell, register in gold_only.items():
        wire = "\\" + register
        if wire not in optimized.wires:
            continue
        root = optimized.find((wire, 0))
        if root[0] == "":
            found[cell] = ("constant", root[1])
        elif root in flop_roots:
            others = sorted(plain(name) for name in names.get(root, []) if plain(name) in registers)
            if others:
                found[cell] = ("register", others[0], False)
    return found


# Combinational cut

def box_ports(path, types):
    """Pin directions and widths of the black-box cells, from their Liberty views as Yosys read them."""
    ports = {}
    module = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1] if words[1] in types else None
                if module:
                    ports[module] = {}
            elif words[0] == "wire" and module:
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                direction = next(word for word in words if word in ("input", "output", "inout"))
                ports[module][words[-1]] = (direction, width)
            elif words[0] == "end":
                module = None
    missing = set(types) - set(ports)
    if missing:
        raise Failure(f"no Liberty view of {', '.join(sorted(plain(name) for name in missing))}")
    return ports


def write_cut(module, path, flops, boxes, port_order, invert, replaced=None, checks=(), probe=False):
    """Write the module with every flop and black box replaced by ports.

    flops maps each flop cell to the name of its cut; a name that starts with ~ has no partner,
    so its state is a free input and its next state goes unobserved. With invert, the flop
    holds the inverted state, as the Liberty models do. replaced maps a flop to a check
    name and the signal that stands for its state, and its next state becomes that check's
    output; checks adds outputs that drive the other side's checks. With probe, the next
    state of each flop without a partner becomes an output too.
    """
    replaced = replaced or {}
    lines = list(module.lines)
    drop = set()
    wires = []
    cells = []
    connects = []
    added = {}

    def port(name, direction, width):
        if name in added or name in module.wires:
            raise Failure(f"{module.path}: port {name} would be added twice")
        added[name] = (direction, width)
        wires.append((name, direction, width))

    for number, (name, cell) in enumerate(sorted(module.cells.items())):
        kind = cell["type"]
        drop.update(range(cell["line"], cell["end"] + 1))
        if kind in FLOPS and name in replaced:
            label, signal = replaced[name]
            if signal.startswith("!"):
                cells.append(("$_NOT_", f"$cut$k${number}", signal[1:], cell["text"]["\\Q"]))
            else:
                connects.append((cell["text"]["\\Q"], signal))
            port("\\" + label, "output", 1)
            connects.append(("\\" + label, cell["text"]["\\D"]))
            continue
        if kind in FLOPS:
            label = flops[name]
            state, following = cell["text"]["\\Q"], cell["text"]["\\D"]
            port(f"\\q:{label}", "input", 1)
            if invert:
                cells.append(("$_NOT_", f"$cut$q${number}", f"\\q:{label}", state))
            else:
                connects.append((state, f"\\q:{label}"))
            if probe and label.startswith("~"):
                port(f"\\e:{label}", "output", 1)
                connects.append((f"\\e:{label}", following))
            if not label.startswith("~"):
                port(f"\\d:{label}", "output", 1)
                if invert:
                    cells.append(("$_NOT_", f"$cut$d${number}", following, f"\\d:{label}"))
                else:
                    connects.append((f"\\d:{label}", following))
            continue
        pins = boxes[kind]
        for pin, (direction, width) in pins.items():
            cut = f"\\b:{plain(name)}:{plain(pin)}"
            text = cell["text"].get(pin)
            if direction == "output":
                port(cut, "input", width)
                if text is not None:
                    connects.append((text, cut))
            else:
                port(cut, "output", width)
                if text is None:
                    raise Failure(f"{plain(name)}: input pin {plain(pin)} is not connected")
                connects.append((cut, text))

    for number, (label, signal) in enumerate(checks):
        port("\\" + label, "output", 1)
        if signal.startswith("!"):
            cells.append(("$_NOT_", f"$cut$c${number}", signal[1:], "\\" + label))
        else:
            connects.append(("\\" + label, signal))

    # Number the ports alike on both sides
    names = dict(module.ports)
    for name in port_order:
        if name not in names and name not in added:
            port(name, "input", 1)
    ids = {name: index + 1 for index, name in enumerate(port_order)}
    if set(ids) != set(names) | set(added):
        extra = sorted(set(names) | set(added) - set(ids))
        raise Failure(f"{module.path}: ports without a partner: {', '.join(plain(name) for name in extra[:10])}")
    # Declare every port first and in one order, which sets the order of the AIGER inputs and outputs
    declared = {name: f"  wire width {width} {direction} {ids[name]} {name}" for name, direction, width in wires}
    for name, (direction, number) in names.items():
        added.setdefault(name, (direction, module.wires[name][0]))
        words = lines[number].split()
        position = words.index(direction)
        words[position + 1] = str(ids[name])
        declared[name] = "  " + " ".join(words)
        drop.add(number)
        while lines[number - 1].lstrip().startswith("attribute"):
            number -= 1
            drop.add(number)
    body = [declared[name] for name in port_order]
    tail = []
    for kind, name, source, target in cells:
        tail += [f"  cell {kind} {name}", f"    connect \\A {source}", f"    connect \\Y {target}", "  end"]
    tail += [f"  connect {target} {source}" for target, source in connects]
    out = [line for number, line in enumerate(lines) if number not in drop]
    start = next(number for number, line in enumerate(out) if line.startswith("module "))
    out[start + 1:start + 1] = body
    end = max(number for number, line in enumerate(out) if line == "end")
    out[end:end] = tail
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    return added


# Proof

def read_cec(text, outputs):
    """Verdict of an ABC &cec run, and the compare points that its counterexample separates."""
    verdicts = re.findall(r"Networks are ([A-Za-z ]+)", text)
    if verdicts and verdicts[-1].strip() == "equivalent":
        return "equivalent", []
    if verdicts and verdicts[-1].startswith("NOT EQUIVALENT"):
        differ = []
        trivial = re.search(r"Output (\d+) trivially differs", text)
        if trivial:
            differ.append(outputs[int(trivial.group(1))])
        disproved = re.search(r"Disproved at least one output of the miter \(zero-based number (\d+)\)", text)
        if disproved:
            differ.append(outputs[int(disproved.group(1))])
        values = re.search(r"OUTPUT: z = (\d+)'h([0-9A-Fa-f]+) \(\S+\), z = \d+'h([0-9A-Fa-f]+) \(\S+\)", text)
        if values:
            width = int(values.group(1))
            gold, gate = int(values.group(2), 16), int(values.group(3), 16)
            differ += [outputs[index] for index in range(width) if (gold ^ gate) >> index & 1]
        return "different", sorted(set(differ))
    return "undecided", []


def aiger_script(side, cut, aig, strict):
    # Set the RTL's x bits to 0 rather than leave them free: the netlist must then match one
    # fixed choice, which is stricter than x as don't-care and held on this design.
    return f"""read_rtlil {cut}
hierarchy -top iqa
{"check -assert" if strict else ""}
setundef -undriven -zero
setundef -zero
techmap
aigmap
opt_clean
select -assert-none t:* t:$_AND_ %d t:$_NOT_ %d
write_aiger -map {side}.map {aig}
"""


def aiger_outputs(aig, names, ports, order):
    """Output names of an AIGER file, in the port order that both cuts declare.

    Yosys leaves constant outputs out of the map, so the names come from the port order
    and the map must agree with them wherever it names a bit.
    """
    expected = {"input": [], "output": []}
    for name in order:
        direction, width = ports[name]
        expected[direction] += [plain(name) if width == 1 else f"{plain(name)}[{bit}]" for bit in range(width)]
    with open(aig, "rb") as handle:
        header = handle.readline().split()
    if len(header) != 6 or header[0] != b"aig" or header[3] != b"0":
        raise Failure(f"{aig}: not a combinational AIGER file")
    if (int(header[2]), int(header[4])) != (len(expected["input"]), len(expected["output"])):
        raise Failure(f"{aig}: {int(header[2])} inputs and {int(header[4])} outputs, expected"
                      f" {len(expected['input'])} and {len(expected['output'])}")
    with open(names) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0] not in expected:
                raise Failure(f"{names}: cannot read '{line.strip()}'")
            named = words[3] if ports.get("\\" + words[3], ("", 1))[1] == 1 else f"{words[3]}[{words[2]}]"
            if expected[words[0]][int(words[1])] != named:
                raise Failure(f"{names}: {words[0]} {words[1]} is {named}, expected {expected[words[0]][int(words[1])]}")
    return expected["output"]


def output_literals(aig):
    with open(aig, "rb") as handle:
        header = handle.readline().split()
        if len(header) != 6 or header[0] != b"aig":
            raise Failure(f"{aig}: not an AIGER file")
        for _ in range(int(header[3])):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(int(header[4]))]


def gold_signal(value):
    if value[0] == "constant":
        return f"1'{value[1]}"
    return ("!" if value[2] else "") + f"\\q:{value[1]}"


def gate_signal(value):
    if value[0] == "constant":
        return f"1'{value[1]}"
    return ("!" if value[2] else "") + f"\\d:{value[1]}"


def category(name):
    kind, _, rest = name.partition(":")
    return {"d": "register", "b": "black-box pin", "k": "replaced register"}.get(kind, "primary output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True, help="platform folder with lib/NLDM")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", help="folder that the design's file patterns start from (default: the design file's)")
    parser.add_argument("--minutes", type=float, default=40)
    parser.add_argument("--conflicts", type=int, default=100000)
    parser.add_argument("--log", help="copy of the progress report")
    args = parser.parse_args()
    if args.log:
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        LOG.append(open(args.log, "w"))

    started = time.time()
    deadline = started + 60 * args.minutes
    root = os.path.abspath(args.root) if args.root else os.path.dirname(os.path.abspath(args.design))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    runner = Runner(work, deadline)
    RUNNERS.append(runner)

    # Collect the inputs
    if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
        raise Failure(f"no netlist at {args.netlist}")
    netlist = os.path.join(work, "netlist.v")
    shutil.copyfile(args.netlist, netlist)
    say(f"netlist {args.netlist} (sha256 {digest(netlist)[:16]}), copied to {netlist}")
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    sources = sorted({path for pattern in design["files"] for path in glob.glob(os.path.join(root, pattern))})
    if not sources:
        raise Failure(f"no RTL files match {design['files']}")
    macros = list(design.get("macros", []))
    library = os.path.join(os.path.abspath(args.platform), "lib", "NLDM")
    cells = []
    for group in CELL_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if len(found) != 1:
                raise Failure(f"expected one {group} {threshold} SS Liberty file in {library}, found {len(found)}")
            cells += found
    views = [os.path.join(library, f"{macro}.lib") for macro in macros]
    for view in views:
        if not os.path.isfile(view):
            raise Failure(f"no Liberty view {view}")
    say(f"RTL: {len(sources)} files, top {top}; black boxes {', '.join(macros + [CLOCK_GATE])}")
    boxes = set("\\" + name for name in macros + [CLOCK_GATE])

    # Read and flatten both sides
    blackboxed = " ".join(f"--blackboxed-module {name}" for name in macros + [CLOCK_GATE])
    sequential = next(path for path in cells if "_SEQ_LVT_" in path)
    elaborate = f"""read_liberty -lib {sequential} {' '.join(views)}
write_rtlil boxes.il
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {top} {blackboxed} {' '.join(sources)}
hierarchy -check -top {top}
proc
opt_clean
memory_collect
memory_map
opt_clean
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
splitnets
opt_clean
"""
    gold_script = elaborate + f"""techmap
opt_clean
select -assert-none t:$mem* t:$dlatch* t:$adff* t:$aldff* t:$dffsr* t:$sr t:$_DLATCH* t:$_SR_* t:$_DFFSR* t:$_ALDFF* t:$_DFF_?N?_ t:$_DFF_?P?_
hierarchy -top {top}
select {top}
write_rtlil -selected gold.il
"""
    guess_script = elaborate.replace("write_rtlil boxes.il\n", "") + f"""synth -top {top} -flatten -noabc -nofsm
opt_dff -sat
opt_merge -share_all
opt -full
opt_clean
hierarchy -top {top}
select {top}
write_rtlil -selected optimized.il
"""
    gate_script = f"""read_liberty -lib {' '.join(cells + views)}
read_liberty -overwrite -ignore_miss_func {' '.join(cells)}
read_verilog {netlist}
hierarchy -check -top {top}
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
hierarchy -top {top}
select {top}
write_rtlil -selected gate.il
"""
    say("reading the RTL and the netlist; synthesizing the RTL for guesses at the RTL-only registers")
    synthesis = runner.yosys("synthesis", guess_script)
    runner.wait([runner.yosys("rtl", gold_script), runner.yosys("netlist", gate_script)])

    # Pair the registers and check their clocks
    say("pairing registers")
    box_pins = box_ports(os.path.join(work, "boxes.il"), boxes)
    def keep(kind):
        return kind in FLOPS or kind in boxes

    gold = Module(os.path.join(work, "gold.il"), keep)
    gate = Module(os.path.join(work, "gate.il"), keep)
    strange = sorted(kind for kind in gate.types if not kind.startswith("$") and kind not in boxes)
    if strange:
        raise Failure(f"netlist cells without a Liberty function: {', '.join(plain(kind) for kind in strange)}")
    for side, module in (("RTL", gold), ("netlist", gate)):
        counts = {plain(kind): number for kind, number in module.types.items() if kind in boxes}
        say(f"{side}: {sum(module.types.get(kind, 0) for kind in FLOPS)} flops, black boxes "
            + ", ".join(f"{number} {kind}" for kind, number in sorted(counts.items())))
    gold_boxes = sorted((name, cell["type"]) for name, cell in gold.cells.items() if cell["type"] in boxes)
    gate_boxes = sorted((name, cell["type"]) for name, cell in gate.cells.items() if cell["type"] in boxes)
    if gold_boxes != gate_boxes:
        differ = sorted(set(gold_boxes) ^ set(gate_boxes))
        raise Failure("black boxes differ: " + ", ".join(f"{plain(name)} ({plain(kind)})" for name, kind in differ[:10]))
    matched, gate_only, gold_only, clock_errors = match_registers(gold, gate)
    say(f"registers: {len(matched)} paired, {len(gate_only)} only in the netlist, {len(gold_only)} only in the RTL")
    for _, instance in gate_only[:20]:
        say(f"  only in the netlist: {instance}")
    if clock_errors:
        for line in clock_errors[:20]:
            say(f"  clock differs: {line}")
        raise Failure(f"{len(clock_errors)} registers have another clock or edge in the netlist")
    say(f"clocks: all {len(matched)} paired registers on the same clock source and edge")

    # Replace the RTL-only registers
    # Assume every guess while sweeping the next states, and keep a guess only if its swept
    # next state is the guessed constant or the partner's next state, which makes the kept set
    # inductive as in signal correspondence. The comparison checks each kept guess again.
    gold_flops = {cell: register for cell, (register, _) in matched.items()}
    gate_flops = {name: register for register, name in matched.values()}
    for name, instance in gate_only:
        gate_flops[name] = "~netlist:" + instance
    box_names = {f"\\b:{plain(name)}:{plain(pin)}" for name, kind in gold_boxes for pin in box_pins[kind]}
    runner.wait([synthesis])
    optimized = Module(os.path.join(work, "optimized.il"), lambda kind: "dff" in kind.lower())
    replaced = guesses(gold_only, optimized, matched)
    say(f"RTL-only registers: {len(replaced)} of {len(gold_only)} merged by Yosys synthesis, taken as guesses")
    for round_number in range(1, ROUNDS + 1):
        free = {cell: "~rtl:" + gold_only[cell] for cell in gold_only if cell not in replaced}
        flops = dict(gold_flops, **{cell: "~rtl:" + gold_only[cell] for cell in gold_only})
        signals = {cell: ("k:" + gold_only[cell], gold_signal(value)) for cell, value in replaced.items()}
        order = set(gold.ports) | box_names | {"\\k:" + gold_only[cell] for cell in replaced}
        for label in flops.values():
            order.add("\\q:" + label)
            order.add(("\\e:" if label.startswith("~") else "\\d:") + label)
        order = sorted(order)
        ports = write_cut(gold, os.path.join(work, "probe.il"), flops, box_pins, order, False,
                          replaced=signals, probe=True)
        runner.wait([runner.yosys("probe", aiger_script("probe", "probe.il", "probe.aig", False))])
        outputs = aiger_outputs(os.path.join(work, "probe.aig"), os.path.join(work, "probe.map"), ports, order)
        runner.wait([runner.start("sweep", ["yosys-abc", "-c", "&r probe.aig; &fraig; &w swept.aig"], "sweep.log")])
        literals = dict(zip(outputs, output_literals(os.path.join(work, "swept.aig"))))
        partners = {}
        for cell, (register, _) in sorted(matched.items(), reverse=True):
            partners[literals["d:" + register]] = register
        dropped = added = 0
        for cell in sorted(gold_only):
            literal = literals["k:" + gold_only[cell]] if cell in replaced else literals["e:" + free[cell]]
            if literal in (0, 1):
                value = ("constant", str(literal))
            elif literal in partners or literal ^ 1 in partners:
                value = ("register", partners.get(literal) or partners[literal ^ 1], literal not in partners)
            else:
                value = None
            if cell in replaced and value != replaced[cell]:
                del replaced[cell]
                dropped += 1
            elif cell not in replaced and value:
                replaced[cell] = value
                added += 1
        say(f"round {round_number}: {len(replaced)} RTL-only registers held, {dropped} guesses dropped, {added} added")
        if not dropped and not added:
            break
    else:
        say(f"the guesses did not settle in {ROUNDS} rounds; the comparison checks the last set")
    constants = sum(1 for value in replaced.values() if value[0] == "constant")
    say(f"RTL-only registers: {constants} replaced by constants, {len(replaced) - constants} by a paired register,"
        f" {len(gold_only) - len(replaced)} left free")

    # Cut both sides at registers and black boxes
    say("cutting both sides at registers and black boxes")
    for cell in gold_only:
        if cell not in replaced:
            gold_flops[cell] = "~rtl:" + gold_only[cell]
    gold_replaced = {cell: ("k:" + gold_only[cell], gold_signal(value)) for cell, value in replaced.items()}
    gate_checks = [("k:" + gold_only[cell], gate_signal(value)) for cell, value in sorted(replaced.items())]
    order = set(gold.ports) | set(gate.ports) | box_names | {"\\" + label for label, _ in gate_checks}
    for label in list(gold_flops.values()) + list(gate_flops.values()):
        order.add("\\q:" + label)
        if not label.startswith("~"):
            order.add("\\d:" + label)
    order = sorted(order)
    gold_ports = write_cut(gold, os.path.join(work, "gold_cut.il"), gold_flops, box_pins, order, False,
                           replaced=gold_replaced)
    gate_ports = write_cut(gate, os.path.join(work, "gate_cut.il"), gate_flops, box_pins, order, True,
                           checks=gate_checks)
    differ = [name for name in order if gold_ports[name] != gate_ports[name]]
    if differ:
        raise Failure("ports differ between the sides: " + ", ".join(plain(name) for name in differ[:10]))

    # Build the AIGs
    say("building AIGs")
    runner.wait([runner.yosys("rtl_aig", aiger_script("rtl", "gold_cut.il", "rtl.aig", False)),
                 runner.yosys("netlist_aig", aiger_script("netlist", "gate_cut.il", "netlist.aig", True))])
    outputs = aiger_outputs(os.path.join(work, "rtl.aig"), os.path.join(work, "rtl.map"), gold_ports, order)
    if aiger_outputs(os.path.join(work, "netlist.aig"), os.path.join(work, "netlist.map"), gate_ports, order) != outputs:
        raise Failure("the two AIGs name their outputs differently")
    counts = {}
    for name in outputs:
        counts[category(name)] = counts.get(category(name), 0) + 1
    say(f"compare points: {len(outputs)} bits ("
        + ", ".join(f"{number} {kind}" for kind, number in sorted(counts.items())) + ")")

    # Prove
    remaining = int(deadline - time.time())
    if remaining < 60:
        raise Failure("no time left for the proof")
    say(f"proving with ABC &cec, at most {remaining} s")
    run = runner.start("cec", ["yosys-abc", "-c", f"&r rtl.aig; &ps; &r netlist.aig; &ps; &r rtl.aig; "
                                                   f"&cec -v -C {args.conflicts} -T {remaining} netlist.aig"], "cec.log")
    seen = [0]

    def watch():
        with open(run["log"]) as handle:
            lines = handle.read().split("\n")[:-1]
        for line in lines[seen[0]:]:
            line = re.sub(r"\x1b\[[0-9;]*m", "", line).strip()
            if line and len(line) < 200:
                say("  " + line)
        seen[0] = len(lines)

    runner.wait([run], watch)
    with open(run["log"]) as handle:
        verdict, differ = read_cec(handle.read(), outputs)
    say(f"registers: {len(matched)} paired, {len(replaced)} RTL-only replaced and checked,"
        f" {len(gold_only) - len(replaced)} RTL-only left free, {len(gate_only)} netlist-only")
    if verdict == "equivalent":
        say(f"PASS: {len(outputs)} of {len(outputs)} compare points proved equal"
            f" in {time.time() - started:.0f} s")
        return 0
    if verdict == "different":
        for name in differ[:50]:
            say(f"  not equal: {name}")
        raise Failure(f"the netlist differs from the RTL at {len(differ)} compare points"
                      " under ABC's counterexample")
    raise Failure("ABC decided neither way (see cec.log)")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    finally:
        for runner in RUNNERS:
            runner.stop()
