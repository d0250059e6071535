#!/usr/bin/env python3
"""Listed misses of the own checks"""

import argparse
import re
import sys

# Figure lines of each check: pattern, figure name, and how values combine
RULES = {
    "detection": [
        (re.compile(r"^FAIL \[[^]]*\] stream \d: timing off by (\d+) samples"), "timing", max),
        (re.compile(r"^FAIL \[[^]]*\] stream \d: END (\d+) samples from the true end"), "timing", max),
        (re.compile(r"^FAIL \[[^]]*\] stream \d: (\d+) of \d+ locked records have the wrong prefix length"), "prefix", sum),
        (re.compile(r"^FAIL \[[^]]*\] stream \d: LONG \d+ where the prefix is"), "prefix", sum),
        (re.compile(r"^FAIL \[[^]]*\] stream \d: (\d+) misses while locked"), "misses", sum),
        (re.compile(r"^FAIL \[[^]]*\] stream \d: miss while locked"), "misses", sum),
    ],
    "clocks": [
        (re.compile(r"^clocks: MISS (\S+) ([0-9.]+) ps"), None, max),
    ],
}
FAILURE = {
    "detection": re.compile(r"^FAIL \["),
    "clocks": re.compile(r"^clocks: FAIL "),
}


def read_rows(path):
    """Rows of the list as key -> (limit, text); a row whose figure is no number is kept as None"""
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 2)
            if not fields or fields[0].startswith("#"):
                continue
            try:
                limit = float(fields[1]) if len(fields) > 1 else None
            except ValueError:
                limit = None
            rows[fields[0]] = (limit, line.rstrip("\n"))
    return rows


def figures(kind, lines):
    """Figures that missed, and the failure lines that name no figure"""
    values = {}
    combine = {}
    unnamed = []
    for line in lines:
        for pattern, name, how in RULES[kind]:
            match = pattern.match(line)
            if match:
                if name is None:
                    name, value = match.group(1), float(match.group(2))
                else:
                    value = float(match.group(1)) if match.groups() else 1.0
                values.setdefault(name, []).append(value)
                combine[name] = how
                break
        else:
            if FAILURE[kind].match(line):
                unnamed.append(line)
    return {name: combine[name](found) for name, found in values.items()}, unnamed


def judge_detection(log, status, case, rows):
    """Verdict of one detection run"""
    problems = []
    lines = open(log, errors="replace").read().splitlines()
    missed, unnamed = figures("detection", lines)
    count = [int(m.group(1)) for m in map(re.compile(r"^BENCH FAIL: (\d+) errors").match, lines) if m]
    passed = any(line == "BENCH PASS" for line in lines)
    if status != 0 and not count:
        problems.append(f"exit {status} without a bench verdict")
    if any(re.match(r"%Error|.*Assertion failed", line) for line in lines):
        problems.append("simulator error")
    if not passed and not count:
        problems.append("no bench verdict")
    failures = sum(1 for line in lines if FAILURE["detection"].match(line))
    if count and count[0] != failures:
        problems.append(f"{count[0]} errors counted, {failures} FAIL lines printed")
    problems += [f"not a listed figure: {line}" for line in unnamed]
    return judge(missed, {f"{case}-{name}": value for name, value in missed.items()},
                 {key: row for key, row in rows.items() if key.startswith(case + "-")}, problems)


def judge_clocks(logs, corners, prefix, rows):
    """Verdict of the clock check's sessions"""
    problems = []
    lines = []
    for log, corner in zip(logs, corners):
        text = open(log, errors="replace").read().splitlines()
        if not any(re.match(rf"^clocks: {corner} (PASS|FAIL)$", line) for line in text):
            problems.append(f"the {corner} session ended without a verdict")
        lines += text
    missed, unnamed = figures("clocks", lines)
    problems += [f"not a listed figure: {line}" for line in unnamed]
    keyed = {f"{prefix}-{name}": value for name, value in missed.items()}
    return judge(missed, keyed, {key: row for key, row in rows.items() if key.startswith(prefix + "-")}, problems)


def judge(missed, keyed, own_rows, problems):
    """Each missed figure needs a row whose limit covers it, and each row a missed figure"""
    listed = []
    for key, value in sorted(keyed.items()):
        row = own_rows.get(key)
        if row is None:
            problems.append(f"{key} missed at {value:g}, not listed")
        elif row[0] is None:
            problems.append(f"{key} is listed without a figure: {row[1]}")
        elif value > row[0]:
            problems.append(f"{key} missed at {value:g}, listed only up to {row[0]:g}")
        else:
            listed.append(f"{key} at {value:g} (listed up to {row[0]:g})")
    for key in sorted(set(own_rows) - set(keyed)):
        problems.append(f"{key} is listed but met (remove the row)")
    return problems, listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(RULES))
    parser.add_argument("--pending", required=True)
    parser.add_argument("--log", action="append", required=True)
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--case")
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--prefix", default="clocks")
    args = parser.parse_args()

    rows = read_rows(args.pending)
    if args.kind == "detection":
        problems, listed = judge_detection(args.log[0], args.status, args.case, rows)
        name = args.case
    else:
        if len(args.corner) != len(args.log):
            parser.error("give one --corner for each --log")
        problems, listed = judge_clocks(args.log, args.corner, args.prefix, rows)
        name = args.prefix

    # Report each listed miss and each problem
    for line in listed:
        print(f"  listed miss: {line}")
    for line in problems:
        print(f"  FAIL {line}")
    if problems:
        print(f"listed_misses: {name} FAIL")
        return 1
    print(f"listed_misses: {name} {'PASS with listed misses' if listed else 'PASS'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
