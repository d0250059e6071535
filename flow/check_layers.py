#!/usr/bin/env python3
"""Metal stack check of the layout."""

import argparse
import collections
import os
import re
import sys

TOP_LAYER = "M7"
TRACK = "track"

# DEF sections that hold geometry, and the kind each one reports
DEF_KINDS = {"VIAS": "via definition", "PINS": "pin", "SPECIALNETS": "special wire",
             "NETS": "wire", "BLOCKAGES": "obstruction", "FILLS": "fill"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NEW"}
ROUTE_WORDS = {"NEW", "ROUTED", "FIXED", "COVER", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE",
               "STYLE", "SHAPE", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_PLUS_WORDS = {"SHAPE", "STYLE", "MASK"}


class Tech:
    """Layer order and via layers of the installed kit's technology LEF."""

    def __init__(self, path):
        self.layers = []
        self.vias = {}
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    self.layers.append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = set()
                elif words[0] == "LAYER" and via is not None:
                    self.vias[via].add(words[1].rstrip(";"))
                elif words[0] == "END" and via is not None and words[1:2] == [via]:
                    via = None
        if TOP_LAYER not in self.layers:
            raise ValueError(f"{path} defines no layer {TOP_LAYER}")
        self.above = self.layers[self.layers.index(TOP_LAYER) + 1:]


class Tally:
    """Shape counts per layer and kind for one file."""

    def __init__(self, name, forbidden):
        self.name = name
        self.forbidden = set(forbidden)
        self.counts = collections.Counter()
        self.problems = []

    def add(self, layer, kind, count=1):
        self.counts[(layer, kind)] += count

    def unresolved(self, where, token):
        if len(self.problems) < 20:
            self.problems.append(f"{where}: cannot resolve '{token}'")
        elif len(self.problems) == 20:
            self.problems.append("further unresolved items not listed")

    def report(self):
        print(f"  {'layer':<10} {'kind':<16} {'count':>10}")
        for (layer, kind), count in sorted(self.counts.items()):
            mark = ""
            if layer in self.forbidden:
                mark = "  above M7, not a shape" if kind == TRACK else "  above M7"
            print(f"  {layer:<10} {kind:<16} {count:>10}{mark}")
        for problem in self.problems:
            print(f"  error: {problem}")
        above = {key: count for key, count in self.counts.items() if key[0] in self.forbidden and key[1] != TRACK}
        if self.problems:
            print(f"check-layers: {self.name} FAIL: {len(self.problems)} unreadable entries")
            return False
        if above:
            listed = ", ".join(f"{layer} {kind} x{count}" for (layer, kind), count in sorted(above.items()))
            print(f"check-layers: {self.name} FAIL: above {TOP_LAYER}: {listed}")
            return False
        print(f"check-layers: {self.name} PASS: nothing above {TOP_LAYER}")
        return True


def gds_layer_map(path):
    """Name of each GDS layer/datatype in a KLayout technology file's layer map."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"{path} has no layer map")
    return names


def check_gds(path, tech, layer_map):
    tally = Tally("GDS", tech.above)
    try:
        import klayout.db as kdb
    except ImportError:
        try:
            import pya as kdb
        except ImportError:
            tally.problems.append("the klayout Python module is missing (run with $PYTHON_EXE)")
            return tally

    # Forbid every datatype of a layer number that the map gives to a layer above M7
    forbidden_numbers = {}
    for (number, datatype), name in layer_map.items():
        if name.split(".")[0] in tech.above:
            forbidden_numbers[number] = name.split(".")[0]
    unmapped = sorted(set(tech.above) - set(forbidden_numbers.values()))
    if unmapped:
        print(f"  note: the kit's layer map gives no GDS number to {', '.join(unmapped)}, "
              "so only the DEF and LEF can show them")

    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        tally.problems.append(f"cannot read: {error}")
        return tally
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if not count:
            continue
        number = f"{info.layer}/{info.datatype}"
        name = forbidden_numbers.get(info.layer) or layer_map.get((info.layer, info.datatype), "")
        label = name.split(".")[0] if name.split(".")[0] in tech.above else (name or "unnamed")
        tally.add(label, f"gds {number}", count)
    return tally


def def_tokens(handle):
    """Yield (line number, token) of a DEF, with parentheses split off."""
    for number, line in enumerate(handle, 1):
        if "#" in line:
            line = line.split("#", 1)[0]
        for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
            yield number, token


def check_def(path, tech):
    tally = Tally("DEF", tech.above)
    layers = set(tech.layers)
    vias = dict(tech.vias)
    section = None
    skip_to_end = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        tally.problems.append(f"cannot read: {error}")
        return tally
    with handle:
        tokens = def_tokens(handle)
        for number, token in tokens:
            if skip_to_end:
                if token == "END":
                    word = next(tokens, (number, ""))[1]
                    if word == skip_to_end:
                        skip_to_end = None
                continue
            if section is None:
                if token in DEF_KINDS:
                    section = token
                    statement = []
                    for _, word in tokens:
                        if word == ";":
                            break
                elif token in ("COMPONENTS", "ROWS", "GROUPS", "REGIONS", "NONDEFAULTRULES",
                               "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES"):
                    skip_to_end = token
                elif token == "TRACKS":
                    words = []
                    for _, word in tokens:
                        if word == ";":
                            break
                        words.append(word)
                    if "LAYER" in words:
                        for layer in words[words.index("LAYER") + 1:]:
                            tally.add(layer, TRACK)
                continue
            if token == "END" and not statement:
                word = next(tokens, (number, ""))[1]
                if word != section:
                    tally.unresolved(f"line {number}", f"END {word}")
                section = None
                continue
            statement.append((number, token))
            if token == ";":
                parse_def_statement(section, statement, tally, layers, vias)
                statement = []
    if section is not None:
        tally.problems.append(f"section {section} has no END")
    if not tally.counts and not tally.problems:
        tally.problems.append("no geometry found")
    return tally


def parse_def_statement(section, statement, tally, layers, vias):
    kind = DEF_KINDS[section]
    words = [token for _, token in statement]
    where = f"line {statement[0][0]}"
    if words[:1] != ["-"] and words != [";"]:
        tally.unresolved(where, words[0])
        return

    # Record a via definition's layers
    if section == "VIAS":
        name = words[1]
        found = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                found.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                found.add(words[index + 1])
        unknown = found - layers
        for word in unknown:
            tally.unresolved(where, word)
        vias[name] = found
        for layer in found:
            tally.add(layer, kind)
        return

    # Skip the statement name, except where the dash opens LAYER or VIA
    start = 1 if words[1] in ("LAYER", "VIA") and section in ("BLOCKAGES", "FILLS") else 2
    depth = 0
    routing = False
    after_point = False
    index = start
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ";"
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
            after_point = routing and depth == 0
        elif depth:
            pass
        elif word in ("LAYER", "POLYGON") or (word == "RECT" and following not in ("(",)):
            if following not in layers:
                tally.unresolved(where, following)
            else:
                tally.add(following, kind)
            index += 1
        elif word == "VIA" and section in ("PINS", "SPECIALNETS", "FILLS"):
            add_via(tally, where, following, vias, "via")
            index += 1
        elif word in ROUTE_STARTS and section in ("NETS", "SPECIALNETS"):
            if following not in layers:
                tally.unresolved(where, following)
            else:
                tally.add(following, kind)
            routing = True
            after_point = False
            index += 1
        elif word == "+":
            if following not in ROUTE_PLUS_WORDS:
                routing = False
        elif routing and word in vias:
            add_via(tally, where, word, vias, "via")
        elif routing and after_point and word not in ROUTE_WORDS and word != ";" and not is_number(word):
            tally.unresolved(where, word)
        index += 1


def add_via(tally, where, name, vias, kind):
    if name not in vias:
        tally.unresolved(where, name)
        return
    for layer in vias[name]:
        tally.add(layer, kind)


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def check_lef(path, tech):
    tally = Tally("LEF", tech.above)
    layers = set(tech.layers)
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        tally.problems.append(f"cannot read: {error}")
        return tally
    macros = 0
    macro = None
    kind = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro = words[1]
            macros += 1
        elif macro is None:
            continue
        elif head == "END" and words[1:2] == [macro]:
            macro = None
        elif head == "PIN":
            kind = "pin"
        elif head == "OBS":
            kind = "obstruction"
        elif head == "LAYER" and kind:
            layer = words[1]
            if layer not in layers:
                tally.unresolved(f"line {number}", layer)
        elif head in ("RECT", "POLYGON") and kind:
            if layer is None:
                tally.unresolved(f"line {number}", f"{head} without LAYER")
            else:
                tally.add(layer, kind)
        elif head == "VIA" and kind:
            add_via(tally, f"line {number}", words[-2] if words[-1] == ";" else words[-1], tech.vias, "via")
        elif head == "END" and words[1:2] in (["PORT"], ["OBS"]):
            layer = None
    if not macros:
        tally.problems.append("no MACRO found")
    elif not tally.counts:
        tally.problems.append("no pin or obstruction shapes found")
    return tally


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Fail on any layout geometry above M7.")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--tech-lef", default=os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"),
                        help="technology LEF with the full metal stack (the installed kit's)")
    parser.add_argument("--layer-map", default=os.path.join(kit, "KLayout", "asap7.lyt"),
                        help="KLayout technology file with the full GDS layer map (the installed kit's)")
    args = parser.parse_args()
    if not (args.gds or args.def_file or args.lef):
        parser.error("give at least one of --gds, --def, --lef")

    try:
        tech = Tech(args.tech_lef)
        layer_map = gds_layer_map(args.layer_map) if args.gds else {}
    except (OSError, ValueError) as error:
        print(f"check-layers: FAIL: {error}")
        return 1
    print(f"check-layers: layers above {TOP_LAYER}: {' '.join(tech.above)}", flush=True)

    passed = True
    for label, path, check in (("GDS", args.gds, check_gds), ("DEF", args.def_file, check_def),
                               ("LEF", args.lef, check_lef)):
        if not path:
            continue
        print(f"check-layers: reading {label} {path}", flush=True)
        if check is check_gds:
            tally = check(path, tech, layer_map)
        else:
            tally = check(path, tech)
        passed = tally.report() and passed

    print(f"check-layers: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
