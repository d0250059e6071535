#!/usr/bin/env python3
"""Worst endpoints of several timing views side by side"""

import argparse
import sys

import numpy


def read_view(path, side):
    """Slack in ps by endpoint, from correlate_timing.tcl's endpoints.tsv or a sign-off sta.tsv"""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] in ("max", "min") and len(words) == 5:
                if words[0] == side:
                    slacks[words[3]] = float(words[2])
            elif words[0] == "slack" and len(words) >= 7:
                check = {"max": "setup", "min": "hold"}[side]
                if words[1] == side and words[2] == check:
                    slack = float(words[4]) * 1000.0
                    slacks[words[5]] = min(slack, slacks.get(words[5], slack))
    if not slacks:
        sys.exit(f"correlate_table: no {side} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", required=True)
    parser.add_argument("--spread", type=int, help="also compare each view with the first over this many worst endpoints")
    parser.add_argument("views", nargs="+", help="LABEL=FILE; the first view picks the endpoints")
    args = parser.parse_args()

    labels = []
    views = []
    for view in args.views:
        label, path = view.split("=", 1)
        labels.append(label)
        views.append(read_view(path, args.side))
        print(f"correlate_table: {len(views[-1])} endpoints in {label}", file=sys.stderr)

    worst = sorted(views[0], key=views[0].get)[: args.count]
    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1\n")
    print("   * - Endpoint")
    for label in labels:
        print(f"     - {label}")
    missing = 0
    for endpoint in worst:
        print(f"   * - ``{endpoint}``")
        for view in views:
            if endpoint in view:
                print(f"     - {view[endpoint]:+.1f}")
            else:
                print(f"     - above {max(view.values()):+.1f}")
                missing += 1
    print()
    if missing:
        print(f"correlate_table: {missing} endpoints beyond the list of another view", file=sys.stderr)

    # Summarize each view's error against the first
    if args.spread:
        chosen = sorted(views[0], key=views[0].get)[: args.spread]
        for label, view in zip(labels[1:], views[1:]):
            common = [endpoint for endpoint in chosen if endpoint in view]
            error = numpy.array([view[endpoint] - views[0][endpoint] for endpoint in common])
            print(f"spread\t{label}\t{len(common)} of {len(chosen)}\tmean {error.mean():+.1f}\tmedian {numpy.median(error):+.1f}"
                  f"\tp90 {numpy.percentile(error, 90):+.1f}\tp99 {numpy.percentile(error, 99):+.1f}\tmax {error.max():+.1f}"
                  f"\tmin {error.min():+.1f}", file=sys.stderr)


if __name__ == "__main__":
    main()
