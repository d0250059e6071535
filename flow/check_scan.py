#!/usr/bin/env python3
"""Scan shift check."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SIM = os.path.join(HERE, "scan_sim")
CLOCKS = {"clk_core": 0, "clk_sample": 1, "clk_fabric": 2}
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
CLOCK_GATE = re.compile(r"^ICG")


class Failure(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def run(command, log, timeout, label, **options):
    print(f"check-scan: {label}", flush=True)
    started = time.time()
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            raise Failure(f"{label} timed out after {timeout} s (see {log})")
        except OSError as error:
            raise Failure(f"{label} could not start: {error}")
    if done.returncode:
        raise Failure(f"{label} failed with exit code {done.returncode} (see {log})")
    print(f"check-scan: {label} took {time.time() - started:.0f} s", flush=True)


class Netlist:
    """Flat gate-level netlist: ports, instances and pin-to-net connections."""

    INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
    ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
    KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise Failure(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0].split("(")[0]
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:]

        self.ports = {}
        self.port_order = []
        for direction, msb, lsb, name in self.PORT.findall(body):
            self.ports[name] = (direction, None if msb == "" else (int(msb), int(lsb)))
            self.port_order.append(name)

        self.alias = {}
        for left, right in self.ASSIGN.findall(body):
            self.union(plain(left), plain(right))

        self.instances = {}
        for master, name, pins in self.INSTANCE.findall(body):
            if master in self.KEYWORDS:
                continue
            connections = {}
            for pin, net in self.PIN.findall(pins):
                if net.startswith("{"):
                    bits = [self.find(plain(bit)) for bit in net[1:-1].split(",")]
                    connections[pin] = bits
                elif net:
                    connections[pin] = self.find(plain(net))
            self.instances[plain(name)] = (master, connections)
        if not self.instances:
            raise Failure(f"{path}: no cell instances found")

        # Make sure that no instance statement was skipped
        starts = [word for word in re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", body, re.M)
                  if word not in self.KEYWORDS]
        if len(starts) != len(self.instances):
            raise Failure(f"{path}: read {len(self.instances)} of {len(starts)} instance statements")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]

    def connect(self, directions):
        """Index each net's driver and its loads, given the pin directions of every master."""
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            pins = directions.get(master)
            if pins is None:
                continue
            for pin, nets in connections.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    if pins.get(pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.input_bits = {}
        for name in self.port_order:
            if self.ports[name][0] == "input":
                for bit in self.port_bits(name):
                    self.input_bits[self.find(bit)] = bit


def trace_back(netlist, net, through_gates=False):
    """Follow a net back through buffers and inverters to a port or another cell."""
    inverted = 0
    for _ in range(256):
        if net in netlist.input_bits:
            return ("port", netlist.input_bits[net], inverted)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net, inverted)
        name, pin = driver
        master, connections = netlist.instances[name]
        if PASS_THROUGH.match(master):
            net = connections.get("A")
        elif INVERTER.match(master):
            inverted ^= 1
            net = connections.get("A")
        elif through_gates and CLOCK_GATE.match(master):
            net = connections.get("CLK")
        else:
            return ("cell", driver, inverted)
        if net is None:
            return ("undriven", name, inverted)
    return ("loop", net, inverted)


def describe(kind, source):
    return f"{kind} {source[0] if isinstance(source, tuple) else source}"


def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise Failure(f"{path} line {number}: cannot parse '{line.strip()}'")
            index, domain, length, head, tail = words
            chains[int(index)] = {"domain": domain, "length": int(length), "head": head, "tail": tail}
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


def trace_chains(netlist, report, problems):
    """Walk each chain from scan_out back to scan_in and compare it with the report."""
    scan_in = netlist.port_bits("scan_in")
    scan_out = netlist.port_bits("scan_out")
    count = len(scan_out)
    if len(scan_in) != count:
        raise Failure(f"scan_in has {len(scan_in)} bits, scan_out {count}")
    if sorted(report) != list(range(count)):
        problems.append(f"the chain report lists chains {sorted(report)}, the netlist has {count}")

    # Check the scan enables and clocks of every scan flop and clock gate
    clock_of = {}
    for name, (master, connections) in netlist.instances.items():
        match = SCAN_FLOP.match(master)
        if not (match or CLOCK_GATE.match(master)):
            continue
        kind, source, _ = trace_back(netlist, connections.get("SE"))
        if (kind, source) != ("port", "scan_en"):
            problems.append(f"SE of {name} ({master}) comes from {describe(kind, source)}, not scan_en")
        if match:
            kind, source, inverted = trace_back(netlist, connections.get("CLK"), through_gates=True)
            if kind != "port":
                problems.append(f"clock of {name} comes from {describe(kind, source)}, not a port")
                clock_of[name] = "?"
            else:
                rising = (match.group(1) == "H") != bool(inverted)
                clock_of[name] = f"{source}/{'rise' if rising else 'fall'}"

    chains = []
    seen = set()
    for index in range(count):
        flops = []
        inversions = 0
        net = netlist.find(scan_out[index])
        broken = None
        for _ in range(100000):
            kind, source, inverted = trace_back(netlist, net)
            inversions += inverted
            if kind == "port":
                if source != scan_in[index]:
                    broken = f"reaches port {source}"
                break
            if kind != "cell":
                broken = f"ends at {kind} {source}"
                break
            source, pin = source
            master, connections = netlist.instances[source]
            if not SCAN_FLOP.match(master) or pin != "QN":
                broken = f"is driven by {source} ({master}), not a scan flop"
                break
            if source in flops:
                broken = f"loops at {source}"
                break
            flops.append(source)
            inversions += 1
            net = connections.get("SI")
        flops.reverse()
        seen.update(flops)

        chain = {"index": index, "length": len(flops), "polarity": inversions % 2, "flops": flops,
                 "problems": [], "domain": "?"}
        if broken:
            chain["problems"].append(f"scan_out[{index}] {broken}")
        domains = sorted({clock_of.get(flop, "?") for flop in flops})
        if len(domains) == 1:
            chain["domain"] = domains[0]
        elif domains:
            chain["problems"].append(f"flops on {len(domains)} clocks: {' '.join(domains)}")

        # Compare with the chain report. Each SDFH has only QN, so a chain of n flops inverts n times.
        entry = report.get(index)
        if entry is None:
            chain["problems"].append("missing from the chain report")
        else:
            if entry["length"] != len(flops):
                chain["problems"].append(f"report length {entry['length']}, netlist {len(flops)}")
            if entry["length"] % 2 != chain["polarity"]:
                chain["problems"].append("polarity from the report length differs from the netlist's inversions")
            if flops and (entry["head"], entry["tail"]) != (flops[0], flops[-1]):
                chain["problems"].append(f"report ends {entry['head']} .. {entry['tail']}, "
                                         f"netlist {flops[0]} .. {flops[-1]}")
            if entry["domain"] != chain["domain"]:
                chain["problems"].append(f"report clock {entry['domain']}, netlist {chain['domain']}")
        if chain["domain"].split("/")[0] not in CLOCKS:
            chain["problems"].append(f"clock {chain['domain']} is not one the testbench drives")
        chains.append(chain)

    missing = [name for name in clock_of if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    print(f"check-scan: traced {len(seen)} of {len(clock_of)} scan flops on {count} chains", flush=True)
    return chains


def cell_libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        found += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*")))
    if not found:
        raise Failure(f"no standard-cell Liberty files under {folder}")
    return found


def build_models(netlist, platform, work, timeout):
    """Cell models from Liberty through Yosys, with a wrapper for each used clock gate."""
    used = {master for master, _ in netlist.instances.values()}
    macros = sorted(master for master in used if master.startswith("fakeram"))
    script = [f"read_liberty -ignore_miss_func -overwrite {os.path.abspath(path)}" for path in cell_libraries(platform)]
    for macro in macros:
        path = os.path.join(platform, "lib", "NLDM", f"{macro}.lib")
        if not os.path.exists(path):
            raise Failure(f"no Liberty file for macro {macro}")
        script.append(f"read_liberty -lib {os.path.abspath(path)}")
    cells = os.path.join(work, "cells.v")
    macro_stubs = os.path.join(work, "macros.v")
    script.append(f"write_verilog -noattr {cells}")
    script.append(f"write_verilog -noattr -blackboxes {macro_stubs}")
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], os.path.join(work, "cells.log"), timeout,
        "cell models from Liberty")

    # Read the pin directions of every model
    directions = {}
    text = ""
    for path in (cells, macro_stubs):
        with open(path) as handle:
            text += handle.read()
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        pins = {}
        for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
            pins[name] = direction
        directions[module] = pins

    # Wrap the clock gates, stub the physical-only cells
    extra = []
    for master in sorted(used - set(directions)):
        pins = {pin for name, (cell, connections) in netlist.instances.items() if cell == master
                for pin in connections}
        if CLOCK_GATE.match(master):
            extra.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  scan_sim_icg core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
            directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        elif not pins:
            extra.append(f"module {master} ();\nendmodule\n")
            directions[master] = {}
        else:
            raise Failure(f"no simulation model for {master} (pins {' '.join(sorted(pins))})")
    with open(os.path.join(work, "cells_extra.v"), "w") as handle:
        handle.write("// Generated by flow/check_scan.py\n\n" + "\n".join(extra))
    return [cells, macro_stubs, os.path.join(work, "cells_extra.v"), os.path.join(SIM, "icg.v")], directions


def write_shift_netlist(netlist, path):
    # Keep only the cells that reach a scan_out through SI, SE, CLK or a clock
    # gate's SE, because Verilator spent four minutes on the full block before
    # compiling any C++. D and ENA are tied low instead, so a flop that ignores
    # SE or a gate that stays shut on SE still corrupts the pattern.
    kept = set()
    pending = [netlist.find(bit) for bit in netlist.port_bits("scan_out")]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        if name in kept:
            continue
        kept.add(name)
        master, connections = netlist.instances[name]
        for pin, nets in connections.items():
            if (pin == "D" and SCAN_FLOP.match(master)) or (pin == "ENA" and CLOCK_GATE.match(master)):
                continue
            for item in nets if isinstance(nets, list) else [nets]:
                pending.append(item)

    def escape(net):
        if re.fullmatch(r"[A-Za-z_][\w$]*", net) or re.fullmatch(r"\d+'[bh][01]", net):
            return net
        if re.fullmatch(r"\w+\[\d+\]", net) and net.split("[")[0] in netlist.ports:
            return net
        return f"\\{net} "

    lines = ["// Generated by flow/check_scan.py from the block netlist (scan shift cone only)",
             f"module {netlist.top} ({', '.join(netlist.port_order)});"]
    for name in netlist.port_order:
        direction, width = netlist.ports[name]
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    nets = set()
    body = []
    for name in sorted(kept):
        master, connections = netlist.instances[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if (pin == "D" and SCAN_FLOP.match(master)) or (pin == "ENA" and CLOCK_GATE.match(master)):
                pins.append(f".{pin}(1'b0)")
            elif isinstance(net, list):
                continue
            else:
                if not re.fullmatch(r"\d+'[bh][01]", net):
                    nets.add(net)
                pins.append(f".{pin}({escape(net)})")
        body.append(f"  {master} {escape(name)} ({', '.join(pins)});")
    for net in sorted(nets):
        if net.split("[")[0] not in netlist.ports:
            lines.append(f"  wire {escape(net)};")

    # Join aliased port bits, for example scan_out[0] to its buffer's net
    for name in netlist.port_order:
        for bit in netlist.port_bits(name):
            net = netlist.find(bit)
            if net != bit and net in nets:
                if netlist.ports[name][0] == "output":
                    lines.append(f"  assign {bit} = {escape(net)};")
                else:
                    lines.append(f"  assign {escape(net)} = {bit};")
    lines += body + ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"check-scan: simulation netlist keeps {len(kept)} of {len(netlist.instances)} cells", flush=True)


def simulate(chains, sources, work, cycles, jobs, timeout):
    table = os.path.join(work, "chains.mem")
    with open(table, "w") as handle:
        for chain in chains:
            port, _, edge = chain["domain"].partition("/")
            handle.write(f"{CLOCKS.get(port, 0):02b}{1 if edge == 'fall' else 0}\n")
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--top-module", "scan_tb", f"-GCHAINS={len(chains)}", "-j", str(jobs), "--build-jobs", str(jobs),
               "-CFLAGS", "-O1", "-Mdir", objects, os.path.join(SIM, "scan_tb.sv")] + sources

    # Reuse the last build when its sources and options are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in command[-len(sources) - 1:]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(objects, "sources.sha256")
    binary = os.path.join(objects, "Vscan_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print("check-scan: Verilator build is up to date", flush=True)
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        run(command, os.path.join(work, "verilator.log"), timeout, "Verilator build")
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
    trace = os.path.join(work, "shift_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    run([binary, f"+chains={table}", f"+cycles={cycles}", f"+trace={trace}"],
        os.path.join(work, "simulation.log"), timeout, f"shift simulation, {cycles} cycles")

    observed = {chain["index"]: ([], []) for chain in chains}
    with open(trace) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[2] not in "01" or words[3] not in "01":
                raise Failure(f"{trace} line {number}: cannot parse '{line.strip()}'")
            index, cycle = int(words[0]), int(words[1])
            outputs, inputs = observed[index]
            if cycle != len(outputs):
                raise Failure(f"{trace} line {number}: chain {index} cycle {cycle} out of order")
            outputs.append(int(words[2]))
            inputs.append(int(words[3]))
    return observed


def compare(outputs, inputs, length, polarity):
    """Number of shift cycles where scan_out differs from scan_in delayed by the chain length."""
    errors = 0
    for cycle in range(length, len(outputs)):
        if outputs[cycle] != inputs[cycle - length] ^ polarity:
            errors += 1
    return errors


def find_delay(outputs, inputs, longest):
    for delay in range(1, min(len(outputs) - 64, 2 * longest)):
        for polarity in (0, 1):
            if all(outputs[cycle] == inputs[cycle - delay] ^ polarity for cycle in range(delay, len(outputs))):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Simulate scan shift through every chain of the block.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="OpenROAD database with stitched chains")
    source.add_argument("--netlist", help="gate-level Verilog of the block")
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by the stitcher")
    parser.add_argument("--platform", required=True, help="derived platform folder")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    problems = []
    try:
        for path in (args.db or args.netlist, args.chains):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        report = read_chain_report(args.chains)

        # Write and read the netlist
        netlist_path = args.netlist
        if args.db:
            netlist_path = os.path.join(args.work, "block.v")
            environment = dict(os.environ, IQA_DB=os.path.abspath(args.db), IQA_NETLIST=netlist_path)
            run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                 os.path.join(SIM, "write_netlist.tcl")], os.path.join(args.work, "write_netlist.log"),
                args.timeout, "netlist from the database", env=environment)
        netlist = Netlist(netlist_path)
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in netlist.ports:
                raise Failure(f"{netlist_path} has no port {port}")
        print(f"check-scan: {len(netlist.instances)} cells in {netlist_path}", flush=True)

        # Trace the chains and build the model
        sources, directions = build_models(netlist, args.platform, args.work, args.timeout)
        netlist.connect(directions)
        chains = trace_chains(netlist, report, problems)
        shift_netlist = os.path.join(args.work, "shift.v")
        write_shift_netlist(netlist, shift_netlist)

        # Shift a pattern longer than the longest chain, then compare
        longest = max(chain["length"] for chain in chains)
        cycles = 2 * longest + 64
        observed = simulate(chains, sources + [shift_netlist], args.work, cycles, args.jobs, args.timeout)
    except Failure as error:
        print(f"check-scan: FAIL: {error}")
        return 1

    print(f"{'chain':>5}  {'clock':<16} {'length':>6} {'polarity':<9} {'errors':>6}  result")
    failed = 0
    for chain in chains:
        outputs, inputs = observed[chain["index"]]
        polarity = "inverted" if chain["polarity"] else "true"
        if len(outputs) != cycles:
            chain["problems"].append(f"simulated {len(outputs)} of {cycles} cycles")
            errors = cycles
        else:
            errors = compare(outputs, inputs, chain["length"], chain["polarity"])
        if errors:
            found = find_delay(outputs, inputs, longest)
            seen = f"{found[0]} cycles, {'inverted' if found[1] else 'true'}" if found else "no consistent delay"
            chain["problems"].append(f"{errors} of {cycles - chain['length']} bits differ; scan_out follows "
                                     f"scan_in by {seen}")
        result = "FAIL" if chain["problems"] else "PASS"
        failed += bool(chain["problems"])
        print(f"{chain['index']:>5}  {chain['domain']:<16} {chain['length']:>6} {polarity:<9} {errors:>6}  {result}")
        for problem in chain["problems"]:
            print(f"       {problem}")
    for problem in problems[:20]:
        print(f"check-scan: {problem}")
    if len(problems) > 20:
        print(f"check-scan: {len(problems) - 20} more problems not listed")
    print(f"check-scan: {len(chains) - failed} of {len(chains)} chains pass, {time.time() - started:.0f} s")
    passed = not failed and not problems
    print(f"check-scan: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
