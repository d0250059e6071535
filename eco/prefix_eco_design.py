#!/usr/bin/env python3
"""Design file of the ECO's patched copy

Paths in a design file count from the project's root, so the copy's RTL,
bench, cases, plan and model are named under the copy's folder, and each
bench run is told where the copy's cases lie.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the copy's design.json, rewritten in place")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project's root")
    args = parser.parse_args()

    root = args.root.rstrip("/")
    with open(args.design) as handle:
        design = json.load(handle)

    # Point the sources at the copy
    def moved(paths):
        return [f"{root}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc") or [])
    bench["data"] = moved(bench.get("data") or [])
    for key in ("spec", "model"):
        if key in design:
            design[key] = f"{root}/{design[key]}"

    # Tell each run where the cases are
    cases = f"+cases={root}/tests/cases"
    if any("+cases=" in run for run in bench["plusargs"]):
        print("prefix_eco_design: a bench run names its cases already")
        return 1
    bench["plusargs"] = [f"{run} {cases}" for run in bench["plusargs"]]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"prefix_eco_design: {args.design} names {len(design['files'])} RTL patterns and "
          f"{len(bench['plusargs'])} bench runs under {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
