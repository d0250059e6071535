#!/usr/bin/env python3
"""Damodar-IQA floorplan generator."""

import argparse
import json
import math
import os
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.4

# The outline is sized on the cell area of the netlist frozen in run 12's
# synthesis, so that later RTL changes move neither the die nor the macros
FROZEN_CELL_AREA = 15946.90416
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45

# Grids (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
MARGIN = 2.16

# Spacing (um)
HALO = 2.0
MIN_ROW = 14.0
CHANNEL = MIN_ROW + 2 * HALO + 0.5
COLUMN = 20.0
FEED_BAND = 6.24
PIN_LENGTH = 0.5
PIN_WIDTH = 0.024
PIN_CLEARANCE = 4.0

# Pins by side, in order along the edge (south to north, west to east)
PIN_SIDES = [
    ("west", "M4", [r"^scan_out\[", r"^scan_in\[", r"^scan_en$", r"^test_mode$",
                    r"^ahb_h(sel|addr|trans|write|size)", r"^clk_fabric$", r"^rst_fabric_n$",
                    r"^ahb_hwdata\[", r"^ahb_hready$", r"^ahb_h(readyout|resp)$", r"^ahb_hrdata\[", r"^irq$"]),
    ("south", "M5", [r"^m_rec_tdata\[", r"^clk_core$", r"^rst_core_n$", r"^m_rec_t(last|valid|ready)$"]),
    ("notch_west", "M4", [r"^s_smp_tdata\[", r"^clk_sample$", r"^rst_sample_n$", r"^s_smp_t(user|valid|ready)"]),
]

MACROS = ("fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64")


def snap_down(value, pitch, origin=0.0):
    return round(origin + math.floor((value - origin) / pitch + 1e-9) * pitch, 4)


def snap_up(value, pitch, origin=0.0):
    return round(origin + math.ceil((value - origin) / pitch - 1e-9) * pitch, 4)


def lef_size(platform, master):
    path = os.path.join(platform, "lef", master + ".lef")
    with open(path) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not match:
        sys.exit(f"floorplan: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def lib_area(platform, master):
    path = os.path.join(platform, "lib", "NLDM", master + ".lib")
    with open(path) as handle:
        match = re.search(r"^\s*area\s*:\s*([\d.]+)", handle.read(), re.M)
    if not match:
        sys.exit(f"floorplan: no area in {path}")
    return float(match.group(1))


def synth_areas(report, areas):
    """Cell area and macro counts from the Yosys statistics.

    The SRAM wrappers and synchronizers keep their hierarchy, so the report
    has a table for each module. The macros are counted over every table,
    and the cell area is the top's total less the macros' Liberty area.
    """
    top_area, counts = None, {}
    summary = False
    with open(report) as handle:
        for line in handle:
            # A flat netlist has only the module table; a hierarchical one adds a summary
            match = re.match(r"\s+Chip area for (top )?module '\\?iqa':\s+([\d.]+)", line)
            if match:
                top_area = float(match.group(2))
                continue
            if line.startswith("=== design hierarchy ==="):
                summary = True
            fields = line.split()
            if not summary and len(fields) == 3 and fields[0].isdigit() and fields[2] in MACROS:
                counts[fields[2]] = counts.get(fields[2], 0) + int(fields[0])
    if top_area is None:
        sys.exit(f"floorplan: no top module area in {report}")
    if not counts:
        sys.exit(f"floorplan: no SRAM macro in {report}")
    macro_area = sum(count * areas[master] for master, count in counts.items())
    return top_area - macro_area, counts


def l_area(core, notch):
    lx, ly, ux, uy = core
    nx, ny = notch
    return (ux - lx) * (uy - ly) - max(0.0, ux - nx) * max(0.0, uy - ny)


def outline(target_area):
    """Die box, core box and notch corner, snapped to sites, rows and tracks."""
    def area_for(height):
        width = ASPECT * height
        core = (MARGIN, MARGIN, width - MARGIN, height - MARGIN)
        return l_area(core, ((1 - NOTCH_WIDTH) * width, (1 - NOTCH_HEIGHT) * height))

    low, high = 10.0, 5000.0
    for _ in range(100):
        middle = (low + high) / 2
        low, high = (middle, high) if area_for(middle) < target_area else (low, middle)
    height = (low + high) / 2

    # The row count must be 4 modulo 8 so that upside-down macros flush with
    # the top core edge have their M4 pins on track.
    rows = round((height - 2 * MARGIN) / ROW_HEIGHT)
    rows = min((r for r in range(rows - 8, rows + 9) if r % 8 == 4), key=lambda r: abs(r - rows))
    core_uy = round(MARGIN + rows * ROW_HEIGHT, 4)
    die_h = round(core_uy + MARGIN, 4)

    sites = round((ASPECT * die_h - 2 * MARGIN) / SITE_WIDTH)
    core_ux = round(MARGIN + sites * SITE_WIDTH, 4)
    die_w = round(core_ux + MARGIN, 4)

    notch_x = round(MARGIN + round(((1 - NOTCH_WIDTH) * die_w - MARGIN) / SITE_WIDTH) * SITE_WIDTH, 4)
    notch_y = round(MARGIN + round(((1 - NOTCH_HEIGHT) * die_h - MARGIN) / 2.16) * 2.16, 4)
    return (die_w, die_h), (MARGIN, MARGIN, core_ux, core_uy), (notch_x, notch_y)


def place(platform, core, notch, num_cmul):
    size = {master: lef_size(platform, master) for master in MACROS}
    lx, ly, ux, uy = core
    notch_x, notch_y = notch
    macros = []

    def add(name, master, x, y, orient, group, pins):
        width, height = size[master]
        macros.append({"name": name, "master": master, "x": round(x, 4), "y": round(y, 4),
                       "width": width, "height": height, "orient": orient, "group": group, "pins": pins})

    # Delay lines: mirrored pairs against the north edge, upside down so their pins sit on M4 tracks
    width, height = size["fakeram7_2048x39"]
    span = notch_x - lx - 6 * width
    channel = snap_up(max(CHANNEL, (span - COLUMN) / 3), SITE_WIDTH)
    column = span - 3 * channel
    if column < MIN_ROW + HALO:
        sys.exit(f"floorplan: delay lines leave a {column:.2f} um column beside the notch")
    banks = [("u_dline_0", 0), ("u_dline_0", 1), ("u_dline_0", 2), ("u_dline_1", 0), ("u_dline_1", 1), ("u_dline_1", 2)]
    y = round(uy - height, 4)
    x = lx
    for pair in range(3):
        for side, orient, pins in ((0, "R180", "east"), (1, "MX", "west")):
            stream, bank = banks[2 * pair + side]
            add(f"(^|[./]){stream}[./]u_bank_{bank}[./]u_mem$", "fakeram7_2048x39", x, y, orient, f"dline_pair{pair}", pins)
            x += width + (channel if side == 0 else 0)

    # Working memory under the notch, its top held low enough for the M6 side of its power ring.
    # Banks of a pair stand one halo apart, so the outer bank's nets cross the inner one on M6
    # and all four banks' registers sit in the datapath channel.
    width, height = size["fakeram_256x128"]
    table_width, table_height = size["fakeram_256x64"]
    datapath = snap_up(table_width + 2 * CHANNEL, SITE_WIDTH)
    y = round(notch_y - FEED_BAND - height, 4)
    x3 = round(ux - width, 4)
    x2 = round(x3 - 2 * HALO - width, 4)
    x1 = round(x2 - datapath - width, 4)
    x0 = round(x1 - 2 * HALO - width, 4)
    add(r"(^|[./])u_wmem[./]u_bank_0[./]u_mem$", "fakeram_256x128", x0, y, "MY", "wmem", "east")
    add(r"(^|[./])u_wmem[./]u_bank_1[./]u_mem$", "fakeram_256x128", x1, y, "MY", "wmem", "east")
    add(r"(^|[./])u_wmem[./]u_bank_2[./]u_mem$", "fakeram_256x128", x2, y, "R0", "wmem", "west")
    add(r"(^|[./])u_wmem[./]u_bank_3[./]u_mem$", "fakeram_256x128", x3, y, "R0", "wmem", "west")
    if y < ly + table_height:
        sys.exit(f"floorplan: the working memory (bottom at {y:.2f} um) leaves no room for the south "
                 f"twiddle tables; the outline needs more cell area")

    # Twiddle tables at the ends of the datapath channel: one in its north end, the others
    # under the two inner banks with their pins turned into the channel's mouth
    centre = snap_down((x1 + width + x2) / 2, SITE_WIDTH, lx)
    north = round(notch_y - FEED_BAND - table_height, 4)
    add(r"(^|[./])g_cmul\\?\[0\\?\][./]u_cmul[./]u_table[./]u_mem$", "fakeram_256x64",
        centre - table_width / 2, north, "R0", "table_north", "west")
    if num_cmul not in (2, 3):
        sys.exit(f"floorplan: no layout for NUM_CMUL = {num_cmul}")
    add(r"(^|[./])g_cmul\\?\[1\\?\][./]u_cmul[./]u_table[./]u_mem$", "fakeram_256x64", x1, ly, "MY", "table_south", "east")
    if num_cmul == 3:
        add(r"(^|[./])g_cmul\\?\[2\\?\][./]u_cmul[./]u_table[./]u_mem$", "fakeram_256x64", x2, ly, "R0", "table_south", "west")

    # Accumulators on the south edge, west of the working memory, pins facing across shared channels
    gap = snap_up(CHANNEL, SITE_WIDTH)
    x = round(x0 - gap - table_width, 4)
    add(r"(^|[./])u_acc[./]u_bank_2[./]u_mem$", "fakeram_256x64", x, ly, "MY", "acc", "east")
    x = round(x - table_width, 4)
    add(r"(^|[./])u_acc[./]u_bank_1[./]u_mem$", "fakeram_256x64", x, ly, "R0", "acc", "west")
    x = round(x - gap - table_width, 4)
    add(r"(^|[./])u_acc[./]u_bank_0[./]u_mem$", "fakeram_256x64", x, ly, "MY", "acc", "east")
    acc_west = x
    return macros, channel, column, acc_west


def rect(macro):
    return (macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"])


def validate(die, core, notch, macros):
    errors = []
    lx, ly, ux, uy = core
    notch_x, notch_y = notch
    rects = [(m["name"], rect(m)) for m in macros]

    # Inside the core, outside the notch, apart from each other
    for name, (x0, y0, x1, y1) in rects:
        if x0 < lx - 1e-6 or y0 < ly - 1e-6 or x1 > ux + 1e-6 or y1 > uy + 1e-6:
            errors.append(f"{name} leaves the core")
        if x1 > notch_x + 1e-6 and y1 > notch_y + 1e-6:
            errors.append(f"{name} enters the notch")
    for index, (name, a) in enumerate(rects):
        for other, b in rects[index + 1:]:
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                errors.append(f"{name} overlaps {other}")

    # Pins of M4 on tracks
    for macro in macros:
        first_pin = macro["y"] + (macro["height"] - 0.060 if macro["orient"] in ("MX", "R180") else 0.060)
        if abs(((first_pin - M4_OFFSET) / M4_PITCH) - round((first_pin - M4_OFFSET) / M4_PITCH)) > 1e-6:
            errors.append(f"{macro['name']} pins are off the M4 tracks")

    # Row pieces left between halos
    short = []
    rows = int(round((uy - ly) / ROW_HEIGHT))
    for row in range(rows):
        bottom = ly + row * ROW_HEIGHT
        top = bottom + ROW_HEIGHT
        blocked = [(x0 - HALO, x1 + HALO) for _, (x0, y0, x1, y1) in rects if bottom < y1 + HALO and top > y0 - HALO]
        if top > notch_y - ROW_HEIGHT + 1e-6:
            blocked.append((notch_x - 4 * SITE_WIDTH, ux + 1))
        blocked.sort()
        position = lx
        for start, end in blocked + [(ux, ux)]:
            # Rows keep whole sites only
            length = math.floor((start - position) / SITE_WIDTH + 1e-6) * SITE_WIDTH
            if start > position + 1e-6 and length >= SITE_WIDTH and length < MIN_ROW - 1e-6:
                short.append((round(bottom, 3), round(position, 3), round(start, 3)))
            position = max(position, end)
    if short:
        errors.append(f"{len(short)} row pieces under {MIN_ROW} um, first at y {short[0][0]} x {short[0][1]}..{short[0][2]}")
    return errors


def pin_spans(core, notch, macros, acc_west):
    lx, ly, ux, uy = core
    notch_x, notch_y = notch
    dline_bottom = min(m["y"] for m in macros if m["master"] == "fakeram7_2048x39")
    return {
        "west": (ly + PIN_CLEARANCE, dline_bottom - PIN_CLEARANCE),
        "south": (max(lx + PIN_CLEARANCE, acc_west - 90.0), acc_west - PIN_CLEARANCE),
        "notch_west": (notch_y + PIN_CLEARANCE, uy - PIN_CLEARANCE),
    }


def write_tcl(path, die, core, notch, macros, spans):
    die_w, die_h = die
    notch_x, notch_y = notch
    lines = [
        "# Generated by flow/floorplan.py; do not edit",
        "",
        "set block [ord::get_db_block]",
        "set tech [[ord::get_db] getTech]",
        "set dbu [$block getDbUnitsPerMicron]",
        "proc iqa_dbu {value} { return [expr {round($value * $::iqa_dbu)}] }",
        "set ::iqa_dbu $dbu",
        "",
        "# Notch: hard placement blockage and M1 to M7 obstruction",
        f"set notch [list [iqa_dbu {notch_x}] [iqa_dbu {notch_y}] [iqa_dbu {die_w}] [iqa_dbu {die_h}]]",
        "odb::dbBlockage_create $block {*}$notch",
        "foreach layer {M1 M2 M3 M4 M5 M6 M7} {",
        "  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch",
        "}",
        "",
        "# Cut the rows four sites short of the notch, and drop the row under it, so that",
        "# no supply rail runs along the notch's edge where its obstruction would cut it",
        "foreach row [$block getRows] {",
        "  set box [$row getBBox]",
        "  set site [$row getSite]",
        f"  set limit_x [expr {{[lindex $notch 0] - 4 * [$site getWidth]}}]",
        f"  set limit_y [expr {{[lindex $notch 1] - [$site getHeight]}}]",
        "  if {[$box yMax] <= $limit_y || [$box xMax] <= $limit_x} { continue }",
        "  set sites [expr {($limit_x - [$box xMin]) / [$site getWidth]}]",
        "  set name [$row getName]",
        "  set origin [$row getOrigin]",
        "  set orient [$row getOrient]",
        "  odb::dbRow_destroy $row",
        "  if {$sites > 0} {",
        "    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]",
        "  }",
        "}",
        "",
        "# Place the macros by master and name",
        "proc iqa_macro {master pattern orient x y} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] ne $master} { continue }",
        "    if {[regexp $pattern [string map {\\\\ {}} [$inst getName]]]} { lappend found $inst }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    utl::error FLW 901 \"floorplan: $master $pattern matches [llength $found] instances\"",
        "  }",
        "  set inst [lindex $found 0]",
        "  $inst setOrient $orient",
        "  $inst setLocation [iqa_dbu $x] [iqa_dbu $y]",
        "  $inst setPlacementStatus FIRM",
        "  set box [$inst getBBox]",
        "  if {[$box xMin] != [iqa_dbu $x] || [$box yMin] != [iqa_dbu $y]} {",
        "    utl::error FLW 902 \"floorplan: [$inst getName] landed at [$box xMin] [$box yMin]\"",
        "  }",
        "  lappend ::iqa_placed $inst",
        "}",
        "set ::iqa_placed {}",
    ]
    for macro in macros:
        lines.append(f"iqa_macro {macro['master']} {{{macro['name']}}} {macro['orient']} {macro['x']} {macro['y']}")
    lines += [
        "foreach inst [$block getInsts] {",
        "  if {[[$inst getMaster] isBlock] && $inst ni $::iqa_placed} {",
        "    utl::error FLW 903 \"floorplan: macro [$inst getName] has no place in the floorplan\"",
        "  }",
        "}",
        "",
        "# Place the pins by side",
        "set sides {}",
    ]
    for side, layer, patterns in PIN_SIDES:
        low, high = spans[side]
        lines.append(f"lappend sides [list {side} {layer} {low} {high} {{{' '.join('{' + p + '}' for p in patterns)}}}]")
    lines += [
        f"set die_w {die_w}",
        f"set notch_x {notch_x}",
        "proc iqa_natural {a b} {",
        "  regexp {^(.*?)(?:\\\\?\\[(\\d+)\\\\?\\])?$} $a -> abase aindex",
        "  regexp {^(.*?)(?:\\\\?\\[(\\d+)\\\\?\\])?$} $b -> bbase bindex",
        "  if {$abase ne $bbase} { return [string compare $abase $bbase] }",
        "  if {$aindex eq \"\"} { set aindex -1 }",
        "  if {$bindex eq \"\"} { set bindex -1 }",
        "  return [expr {$aindex - $bindex}]",
        "}",
        "set assigned {}",
        "foreach side $sides {",
        "  lassign $side name layer low high patterns",
        "  set ordered {}",
        "  foreach pattern $patterns {",
        "    set group {}",
        "    foreach bterm [$block getBTerms] {",
        "      set port [string map {\\\\ {}} [$bterm getName]]",
        "      if {[regexp $pattern $port] && $port ni $assigned} { lappend group $port }",
        "    }",
        "    if {![llength $group]} { utl::error FLW 904 \"floorplan: no port matches $pattern\" }",
        "    foreach port [lsort -command iqa_natural $group] { lappend ordered $port; lappend assigned $port }",
        "  }",
        f"  set track [expr {{$layer eq \"M5\" ? {M5_PITCH} : {M4_PITCH}}}]",
        f"  set offset [expr {{$layer eq \"M5\" ? {M5_OFFSET} : {M4_OFFSET}}}]",
        "  set tracks [expr {int(floor(($high - $low) / [llength $ordered] / $track))}]",
        "  if {$tracks < 4} { utl::error FLW 905 \"floorplan: [llength $ordered] pins do not fit on side $name\" }",
        "  set index 0",
        "  foreach port $ordered {",
        "    set along [expr {$low + ($index + 0.5) * $tracks * $track}]",
        "    set along [expr {$offset + round(($along - $offset) / $track) * $track}]",
        f"    set half [expr {{{PIN_LENGTH} / 2.0}}]",
        "    switch $name {",
        f"      west {{ set location [list $half $along]; set size {{{PIN_LENGTH} {PIN_WIDTH}}} }}",
        f"      south {{ set location [list $along $half]; set size {{{PIN_WIDTH} {PIN_LENGTH}}} }}",
        f"      notch_west {{ set location [list [expr {{$notch_x - $half}}] $along]; set size {{{PIN_LENGTH} {PIN_WIDTH}}} }}",
        "    }",
        "    place_pin -pin_name $port -layer $layer -location $location -pin_size $size",
        "    incr index",
        "  }",
        "}",
        "foreach bterm [$block getBTerms] {",
        "  set port [string map {\\\\ {}} [$bterm getName]]",
        "  if {$port ni $assigned} { utl::error FLW 906 \"floorplan: port $port has no side\" }",
        "}",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="synthesis statistics (synth_stat.txt)")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Areas from synthesis and the macros' LEF
    sizes = {master: lef_size(args.platform, master) for master in MACROS}
    cell_area, counts = synth_areas(args.report, {master: lib_area(args.platform, master) for master in MACROS})
    macro_area = sum(counts.get(master, 0) * w * h for master, (w, h) in sizes.items())
    num_cmul = counts.get("fakeram_256x64", 0) - 3
    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, NUM_CMUL {num_cmul}")

    # Outline and macros
    die, core, notch = outline((FROZEN_CELL_AREA + macro_area) / UTILIZATION)
    macros, channel, column, acc_west = place(args.platform, core, notch, num_cmul)
    placed = {m["master"]: 0 for m in macros}
    for macro in macros:
        placed[macro["master"]] += 1
    if placed != {k: v for k, v in counts.items() if v}:
        sys.exit(f"floorplan: synthesis has macros {counts}, the floorplan places {placed}")
    errors = validate(die, core, notch, macros)
    if errors:
        for error in errors:
            print("floorplan: " + error)
        sys.exit(1)
    utilization = (cell_area + macro_area) / l_area(core, notch)
    print(f"floorplan: die {die[0]} x {die[1]}, core {core}, notch from ({notch[0]}, {notch[1]})")
    print(f"floorplan: utilization {100 * utilization:.2f}% over the L, delay-line channels {channel} um, column {column:.2f} um")

    # Write the Tcl, the make settings and the record for the checks
    os.makedirs(args.out, exist_ok=True)
    spans = pin_spans(core, notch, macros, acc_west)
    write_tcl(os.path.join(args.out, "floorplan.tcl"), die, core, notch, macros, spans)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py; do not edit\n")
        handle.write(f"export DIE_AREA = 0 0 {die[0]} {die[1]}\n")
        handle.write(f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
    record = {
        "generator": "flow/floorplan.py",
        "utilization_target": UTILIZATION,
        "utilization": utilization,
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "die": [0.0, 0.0, die[0], die[1]],
        "core": list(core),
        "notch": [notch[0], notch[1], die[0], die[1]],
        "halo_um": HALO,
        "min_row_um": MIN_ROW,
        "feed_band_um": FEED_BAND,
        "macros": macros,
        "pins": [{"side": side, "layer": layer, "patterns": patterns, "span": spans[side]}
                 for side, layer, patterns in PIN_SIDES],
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"floorplan: wrote {args.out}/floorplan.tcl, floorplan.mk, floorplan.json")


if __name__ == "__main__":
    main()
