#!/usr/bin/env python3
"""ASAP7 platform cut to M7."""

import argparse
import os
import re
import shutil
import sys

REMOVED = ("M8", "M9", "V7", "V8")
NAME = re.compile(r"(?<![A-Za-z0-9_])(?:%s)(?![0-9])" % "|".join(REMOVED))


def names_removed(text):
    return NAME.search(text) is not None


# V9 and Pad stand above M9 and join nothing else. Left above M7 with no via
# into them, they crashed the detailed router's track assignment (signal 11
# in FlexTAWorker::initFixedObjs), so their layers and tracks go too.
STRANDED = ("V9", "Pad")
STRANDED_NAME = re.compile(r"(?<![A-Za-z0-9_])(?:%s)(?![A-Za-z0-9_])" % "|".join(STRANDED))


def names_stranded(text):
    return STRANDED_NAME.search(text) is not None


def report(path, what, items):
    for item in items:
        print(f"  {path}: removed {what} {item}")


# LEF blocks (LAYER, VIA, VIARULE)
def cut_lef(text, path):
    lines = text.splitlines(keepends=True)
    out = []
    index = 0
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(r"^END\s+%s\s*$" % re.escape(name), lines[end]):
            end += 1
        if end == len(lines):
            sys.exit(f"stack: {path}: {kind} {name} has no END")
        block = "".join(lines[index:end + 1])
        if names_removed(name) or names_removed(block):
            report(path, kind, [name])
        elif kind == "LAYER" and names_stranded(name):
            report(path, "stranded LAYER", [name])
        else:
            out.extend(lines[index:end + 1])
        index = end + 1
    return "".join(out)


# Tcl lines (tracks, set_layer_rc)
def cut_lines(text, path, what, stranded=False):
    out = []
    for line in text.splitlines(keepends=True):
        if names_removed(line) or (stranded and names_stranded(line)):
            report(path, what, [line.strip()])
        else:
            out.append(line)
    return "".join(out)


# Quoted lists of 'LAYER value,' entries in the OpenLane settings
def cut_env_lists(text, path):
    pattern = re.compile(r'(set ::env\((\w+)\) ")(.*?)(")', re.S)

    def edit(match):
        head, var, body, tail = match.groups()
        entries = [entry for entry in body.split(",")]
        kept = [entry for entry in entries if not names_removed(entry)]
        if len(kept) == len(entries):
            return match.group(0)
        report(path, f"{var} entry", [e.strip(" \\\n\t") for e in entries if names_removed(e)])
        kept[-1] = kept[-1].rstrip(" \t")
        if kept[-1].endswith("\\"):
            kept[-1] = kept[-1][:-1].rstrip()
        return head + ",".join(kept) + tail

    return pattern.sub(edit, text)


# KLayout technology: layer map, connectivity, symbols
def cut_lyt(text, path):
    def edit_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        kept = [entry for entry in entries if not names_removed(entry.split(":")[0])]
        report(path, "layer-map entry", [e for e in entries if e not in kept])
        return "<layer-map>layer_map(%s)</layer-map>" % ";".join(kept)

    text = re.sub(r"<layer-map>layer_map\((.*?)\)</layer-map>", edit_map, text)
    # A placement blockage in the DEF (the notch's) is no mask shape: keep it
    # out of the merged GDS, where it came out on a layer of no mask (26/0)
    text, count = re.subn(r"<produce-placement-blockages>true</produce-placement-blockages>",
                          "<produce-placement-blockages>false</produce-placement-blockages>", text)
    if count != 1:
        sys.exit(f"stack: {path}: no placement-blockage switch to turn off")
    report(path, "setting", ["produce-placement-blockages true"])
    out = []
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>", line) and names_removed(line):
            report(path, "line", [line.strip()])
        else:
            out.append(line)
    return "".join(out)


def edit(root, relative, function, *args):
    path = os.path.join(root, relative)
    with open(path) as handle:
        text = handle.read()
    new = function(text, relative, *args)
    with open(path, "w") as handle:
        handle.write(new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy the installed platform
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out, symlinks=False)
    print(f"stack: copied {args.source} to {args.out}")

    # Cut each file that defines the upper layers
    edit(args.out, "lef/asap7_tech_1x_201209.lef", cut_lef)
    edit(args.out, "openRoad/make_tracks.tcl", cut_lines, "tracks", True)
    edit(args.out, "setRC.tcl", cut_lines, "RC setting")
    edit(args.out, "openlane/config.tcl", cut_env_lists)
    edit(args.out, "KLayout/asap7.lyt", cut_lyt)

    # Check the power grid strategies
    pdn_dir = os.path.join(args.out, "openRoad", "pdn")
    for name in sorted(os.listdir(pdn_dir)):
        edit(args.out, os.path.join("openRoad", "pdn", name), cut_lines, "pdn strategy line")

    # List what still names the layers
    print("stack: left as installed (rule deck, display colours, binaries):")
    leftover = 0
    for folder, _, files in os.walk(args.out):
        for name in sorted(files):
            path = os.path.join(folder, name)
            try:
                with open(path, encoding="utf-8") as handle:
                    text = handle.read()
            except (UnicodeDecodeError, OSError):
                continue
            hits = sum(1 for line in text.splitlines() if names_removed(line))
            if hits:
                leftover += 1
                print(f"  {os.path.relpath(path, args.out)}: {hits} lines")
    allowed = {"drc/asap7.lydrc", "KLayout/asap7.lyp"}
    for relative in ["lef/asap7_tech_1x_201209.lef", "openRoad/make_tracks.tcl", "setRC.tcl",
                     "openlane/config.tcl", "KLayout/asap7.lyt"]:
        with open(os.path.join(args.out, relative)) as handle:
            if names_removed(handle.read()):
                sys.exit(f"stack: {relative} still names a removed layer")
    print(f"stack: done, {leftover} files keep a mention ({', '.join(sorted(allowed))} expected)")


if __name__ == "__main__":
    main()
