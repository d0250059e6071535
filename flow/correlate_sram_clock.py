#!/usr/bin/env python3
"""SRAM clock buffer stages in hold path reports"""

import argparse
import re
import sys


def read_paths(path):
    """Per SRAM: wire into its clock buffer, the buffer, wire to the clock pin and slack (ps)"""
    stages = {}
    text = open(path).read()
    for report in re.split(r"\n(?=Startpoint: )", text):
        if "Path Type: min" not in report:
            continue
        endpoint = re.search(r"Endpoint: (\S+)", report)
        if not endpoint or "/u_mem" not in endpoint.group(1):
            continue
        name = endpoint.group(1).split("/u_mem")[0]
        pin = re.search(r"\S+/u_mem/(\S+) \(fakeram", report)
        required = report.split("data arrival time", 1)[1]
        wire_in = re.search(r"\s([-\d.]+)\s+[-\d.]+ \^ eco_sram_clkbuf_\d+/A ", required)
        cell = re.search(r"\s([-\d.]+)\s+[-\d.]+ \^ (eco_sram_clkbuf_\d+)/Y ", required)
        wire_out = re.search(r"\s([-\d.]+)\s+[-\d.]+ \^ \S+/u_mem/clk ", required)
        slack = re.search(r"([-\d.]+)\s+slack", report)
        if not (pin and wire_in and cell and wire_out and slack):
            sys.exit(f"correlate_sram_clock: unreadable capture clock for {name} in {path}")
        stages[name] = (pin.group(1), float(wire_in.group(1)), float(cell.group(1)),
                        float(wire_out.group(1)), float(slack.group(1)))
    if not stages:
        sys.exit(f"correlate_sram_clock: no SRAM hold path with input pins in {path}")
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the ECO's path report")
    parser.add_argument("--after", required=True, help="the extracted path report")
    args = parser.parse_args()

    before = read_paths(args.before)
    after = read_paths(args.after)
    print(".. list-table:: SRAM clock buffers, hold at FF (ps)")
    print("   :header-rows: 1\n")
    heads = ["SRAM (worst input)", "Wire in", "Buffer, ECO", "Buffer", "Wire out", "Clock later by",
             "ECO slack", "Sign-off slack"]
    print("\n".join(["   * - " + heads[0]] + [f"     - {head}" for head in heads[1:]]))
    for name in sorted(after):
        pin, wire_in, cell, wire_out, slack = after[name]
        if name not in before:
            sys.exit(f"correlate_sram_clock: {name} is not in {args.before}")
        _, eco_in, eco_cell, eco_out, eco_slack = before[name]
        later = (wire_in + cell + wire_out) - (eco_in + eco_cell + eco_out)
        cells = [f"{wire_in:.1f}", f"{eco_cell:.1f}", f"{cell:.1f}", f"{wire_out:.1f}", f"{later:.1f}",
                 f"{eco_slack:+.1f}", f"{slack:+.1f}"]
        print("\n".join([f"   * - ``{name}`` (``{pin}``)"] + [f"     - {value}" for value in cells]))

if __name__ == "__main__":
    main()
