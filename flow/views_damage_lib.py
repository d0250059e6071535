#!/usr/bin/env python3
"""Model with one setup arc moved, for the negative check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.model).read()

    # Move the rise constraint of the pin's first setup arc
    start = text.find(f'pin("{args.pin}") {{')
    setup = text.find("timing_type : setup_rising;", start)
    match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);').search(text, setup)
    if start < 0 or setup < 0 or not match:
        print(f"views-damage: FAIL: no setup arc on {args.pin} in {args.model}")
        return 1
    value = float(match.group(1))
    text = text[:match.start(1)] + f"{value + args.add_ps:.5f}" + text[match.end(1):]
    open(args.out, "w").write(text)
    print(f"views-damage: {args.out}: {args.pin} setup rise {value:.2f} -> {value + args.add_ps:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
