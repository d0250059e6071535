"""Damodar-IQA floorplan and scan check.

Run inside OpenROAD:
    openroad -no_init -no_splash -exit -python flow/check_floorplan.py DB FLOORPLAN_JSON CONFIG_MK

It fails on a copy of a good database with one delay-line macro turned from
MX to R0, which flow/test_checks.sh builds and runs.
"""

import json
import re
import sys

import odb

# The starting utilization may sit 1 point off the 52% target: the outline is
# snapped to a row count of 4 modulo 8 (up to 4 rows, 1.08 um, of height) and to
# whole sites, which moves the L's area by under 1%.
UTILIZATION_TOLERANCE = 0.01
# Cells grow after synthesis (scan flops, buffers, taps); past 70% the channels
# between macros stop routing.
PLACED_UTILIZATION_MAX = 0.70
SLVT_MAX = 0.32
FIRST_STAGE = re.compile(r"sync_reg\[0\]")
PINS_EAST = {"MY", "R180", "MYR90", "R270"}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def plain(name):
    return name.replace("\\", "")


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def orient(inst):
    value = inst.getOrient()
    return value if isinstance(value, str) else str(value)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    inverted = False
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return (plain(ports[0].getName()), inverted)
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            if re.match(r"(INV|CKINV)", master):
                inverted = not inverted
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def domain(inst):
    root = clock_root(inst.findITerm("CLK"))
    if root is None:
        return None
    rising = inst.getMaster().getName().startswith("SDFH") != root[1]
    return f"{root[0]}/{'rise' if rising else 'fall'}"


def is_first_stage(inst, domains):
    if FIRST_STAGE.search(plain(inst.getName())):
        return True
    net = inst.findITerm("D").getNet()
    for _ in range(64):
        if net is None:
            return False
        if list(net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        other = source.getInst()
        master = other.getMaster().getName()
        if master.startswith("SDF"):
            return domains.get(other.getName()) != domains.get(inst.getName())
        if not re.match(r"(BUF|HB|INV)", master):
            return False
        net = other.findITerm("A").getNet()
    return False


def follow(net):
    """Next scan flop on a chain net, through buffers, or the scan_out port it reaches."""
    # Hold repair puts up to about ten buffers on a scan hop
    frontier = [net]
    for _ in range(32):
        scan, ports, after = [], [], []
        for current in frontier:
            if current is None:
                continue
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                    scan.append(inst)
                elif re.match(r"(BUF|HB)", master):
                    after.append(inst.findITerm("Y").getNet())
            ports += [plain(b.getName()) for b in current.getBTerms() if plain(b.getName()).startswith("scan_out[")]
        if len(scan) > 1 or (scan and ports):
            return ("fork", None)
        if scan:
            return ("flop", scan[0])
        if ports:
            return ("port", ports[0])
        frontier = after
    return None


def main():
    db_path, floorplan_path, config_path = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    plan = json.load(open(floorplan_path))
    config = settings(config_path)
    um = lambda value: int(round(value * dbu))

    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    notch = tuple(um(v) for v in plan["notch"])
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Utilization over the L
    l_area = area(core) - area((max(core[0], notch[0]), max(core[1], notch[1]), core[2], core[3]))
    macro_area = sum(area(box(inst.getBBox())) for inst in macros)
    start = (plan["cell_area_um2"] * dbu * dbu + macro_area) / l_area
    check("utilization_start", abs(start - plan["utilization_target"]) <= UTILIZATION_TOLERANCE,
          f"{100 * start:.2f}% (synthesized cells plus macros), target {100 * plan['utilization_target']:.0f}% "
          f"+/- {100 * UTILIZATION_TOLERANCE:.0f}")
    fill = [inst for inst in insts if inst.getMaster().getType() in ("CORE_SPACER", "CORE_ANTENNACELL")
            or inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
    cell_area = sum(area(box(inst.getBBox())) for inst in insts if not inst.getMaster().isBlock()) \
        - sum(area(box(inst.getBBox())) for inst in fill)
    placed = (cell_area + macro_area) / l_area
    check("utilization_placed", placed <= PLACED_UTILIZATION_MAX,
          f"{100 * placed:.2f}% with taps, scan and repair, without {len(fill)} fill cells, "
          f"limit {100 * PLACED_UTILIZATION_MAX:.0f}%")

    # Notch: blockage, obstructions, nothing placed or drawn inside
    blocked = any(box(b.getBBox()) == notch and not b.isSoft() for b in block.getBlockages())
    check("notch_blockage", blocked, f"hard placement blockage at {[v / dbu for v in notch]}")
    covered = {ob.getBBox().getTechLayer().getName() for ob in block.getObstructions()
               if box(ob.getBBox()) == notch and ob.getBBox().getTechLayer() is not None}
    wanted = {f"M{n}" for n in range(1, 8)}
    check("notch_obstruction", wanted <= covered, f"routing obstruction on {sorted(covered & wanted)}")
    inside = [inst.getName() for inst in insts if overlaps(box(inst.getBBox()), notch)]
    rows_inside = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), notch)]
    wires_inside = 0
    for net in block.getNets():
        for swire in net.getSWires():
            wires_inside += sum(1 for shape in swire.getWires() if overlaps(box(shape), notch))
    check("notch_empty", not inside and not rows_inside and not wires_inside,
          f"{len(inside)} instances, {len(rows_inside)} rows, {wires_inside} supply shapes inside")

    # Keep-outs: no row within the halo of a macro, no row piece under the minimum
    halo = um(plan["halo_um"]) - 1
    close, short = [], []
    for row in block.getRows():
        rect = box(row.getBBox())
        if rect[2] - rect[0] < um(plan["min_row_um"]):
            short.append(row.getName())
        for inst in macros:
            m = box(inst.getBBox())
            if overlaps(rect, (m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo)):
                close.append(f"{row.getName()} by {plain(inst.getName())}")
    check("macro_keepout", not close, f"{len(close)} rows inside a {plan['halo_um']} um halo {close[:3]}")
    check("row_width", not short, f"{len(short)} rows under {plan['min_row_um']} um {short[:3]}")

    # Macros: where the floorplan put them, on the grid, pins on M4 tracks
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    m4 = tech.findLayer("M4")
    tracks = block.findTrackGrid(m4)
    m4_rows = set(tracks.getGridY()) if tracks else set()
    problems = []
    by_name = {}
    for expected in plan["macros"]:
        pattern = re.compile(expected["name"])
        found = [inst for inst in macros
                 if inst.getMaster().getName() == expected["master"] and pattern.search(plain(inst.getName()))]
        if len(found) != 1:
            problems.append(f"{expected['name']} matches {len(found)}")
            continue
        inst = found[0]
        by_name[expected["name"]] = inst
        rect = box(inst.getBBox())
        if orient(inst) != expected["orient"]:
            problems.append(f"{plain(inst.getName())} is {orient(inst)}, not {expected['orient']}")
        if (rect[0], rect[1]) != (um(expected["x"]), um(expected["y"])):
            problems.append(f"{plain(inst.getName())} at {rect[0] / dbu},{rect[1] / dbu}")
        if rect[0] % grid or rect[1] % grid:
            problems.append(f"{plain(inst.getName())} off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
            problems.append(f"{plain(inst.getName())} not fixed")
        flipped = orient(inst) in ("MX", "R180")
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "M4":
                        continue
                    middle = (geometry.yMin() + geometry.yMax()) // 2
                    centre = rect[3] - middle if flipped else rect[1] + middle
                    if m4_rows and centre not in m4_rows:
                        problems.append(f"{plain(inst.getName())}/{mterm.getName()} off the M4 tracks")
                        break
    unexpected = [plain(inst.getName()) for inst in macros if inst not in by_name.values()]
    problems += [f"{name} is not in the floorplan" for name in unexpected]
    check("macro_placement", not problems, f"{len(by_name)} macros as planned {problems[:4]}")

    # Macro pins face their shared channels
    facing = []
    for group in sorted({m["group"] for m in plan["macros"]}):
        for expected in (m for m in plan["macros"] if m["group"] == group):
            inst = by_name.get(expected["name"])
            if inst is None:
                continue
            side = "east" if orient(inst) in PINS_EAST else "west"
            if side != expected["pins"]:
                facing.append(f"{plain(inst.getName())} faces {side}")
    for group in ("dline_pair0", "dline_pair1", "dline_pair2", "wmem"):
        members = sorted((box(by_name[m["name"]].getBBox()), m["name"]) for m in plan["macros"]
                         if m["group"] == group and m["name"] in by_name)
        sides = ["east" if orient(by_name[name]) in PINS_EAST else "west" for _, name in members]
        if sides != sorted(sides):
            facing.append(f"{group} does not face inwards ({' '.join(sides)})")
    check("macro_orientation", not facing, f"pairs and banks face their channels {facing[:4]}")

    # M6 stays off the working-memory banks
    banks = [box(inst.getBBox()) for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    on_banks = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "M6" and any(overlaps(box(shape), b) for b in banks):
                    on_banks += 1
    check("wmem_m6_free", banks and not on_banks, f"{on_banks} M6 supply shapes over {len(banks)} banks")

    # Pins on their edges and layers
    sides = [(rule["side"], rule["layer"], [re.compile(p) for p in rule["patterns"]]) for rule in plan["pins"]]
    misplaced, unassigned = [], []
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((s for s in sides if any(p.search(name) for p in s[2])), None)
        if rule is None:
            unassigned.append(name)
            continue
        side, layer, _ = rule
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            misplaced.append(f"{name} has no pin")
            continue
        for shape in shapes:
            rect = box(shape)
            on_layer = shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer
            on_edge = {
                "west": rect[0] == die[0],
                "south": rect[1] == die[1],
                "notch_west": rect[2] == notch[0] and rect[1] >= notch[1],
                "notch_south": rect[3] == notch[1] and rect[0] >= notch[0],
            }[side]
            if not (on_layer and on_edge):
                misplaced.append(f"{name} at {[v / dbu for v in rect]} not on {side} {layer}")
    check("pin_sides", not misplaced and not unassigned,
          f"{len(misplaced)} misplaced, {len(unassigned)} without a side {(misplaced + unassigned)[:4]}")

    # Scan chains: count, length, one clock domain each, no synchronizer at the end
    scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
    domains = {inst.getName(): domain(inst) for inst in scan_flops}
    chains, faults, seen = [], [], set()
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if not name.startswith("scan_in["):
            continue
        chain, hop = [], follow(bterm.getNet())
        while hop and hop[0] == "flop" and len(chain) <= len(scan_flops):
            chain.append(hop[1])
            hop = follow(hop[1].findITerm("QN").getNet())
        if not hop or hop[0] != "port" or not chain:
            faults.append(f"{name} does not reach a scan_out port")
            continue
        chains.append((name, hop[1], chain))
    limit = int(config.get("IQA_SCAN_MAX_LENGTH", 800))
    wanted = int(config.get("IQA_SCAN_CHAINS", 20))
    for start, end, chain in chains:
        kinds = {domains[inst.getName()] for inst in chain}
        seen.update(inst.getName() for inst in chain)
        if len(chain) > limit:
            faults.append(f"{start} has {len(chain)} flops")
        if len(kinds) != 1 or None in kinds:
            faults.append(f"{start} mixes clocks {sorted(str(k) for k in kinds)}")
        if is_first_stage(chain[-1], domains):
            faults.append(f"{start} ends on synchronizer stage {plain(chain[-1].getName())}")
    missing = len(scan_flops) - len(seen)
    check("scan_chains", len(chains) == wanted and not faults and not missing,
          f"{len(chains)} chains of {', '.join(str(len(c)) for _, _, c in chains)} flops, "
          f"{missing} scan flops unchained {faults[:4]}")

    # Routing layers: none above M7 in use, none of the cut layers left in the stack
    top = config.get("MAX_ROUTING_LAYER")
    m7 = tech.findLayer("M7").getRoutingLevel()
    above = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > m7:
                    above += 1
    removed = [name for name in ("M8", "M9", "V7", "V8") if tech.findLayer(name) is not None]
    check("routing_layers", top == "M7" and not above and not removed,
          f"MAX_ROUTING_LAYER {top}, {above} shapes above M7, stack keeps {removed or 'none of M8 M9 V7 V8'}")

    # Threshold voltage mix
    cells = [inst for inst in insts if not inst.getMaster().isBlock()
             and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / max(1, len(cells))
    check("slvt_share", share < SLVT_MAX, f"{100 * share:.1f}% SLVT of {len(cells)} cells, limit {100 * SLVT_MAX:.0f}%")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
