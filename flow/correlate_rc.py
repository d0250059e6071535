#!/usr/bin/env python3
"""Per-layer wire RC from the routed wires and their extraction"""

import argparse
import gzip
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def bare(name):
    return name.replace("\\", "")


def read_def(path):
    """Length per layer (um) and via count per cut layer for every routed net"""
    nets = {}
    units = None
    inside = False
    name = None
    layer = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with opened(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = bare(text.split()[1])
                nets[name] = [numpy.zeros(len(LAYERS)), numpy.zeros(len(CUTS))]
            words = text.split()
            for key in ("ROUTED", "NEW", "FIXED"):
                if key in words:
                    at = words.index(key)
                    layer = words[at + 1]
                    rest = " ".join(words[at + 2:])
                    break
            else:
                continue
            if name is None or layer not in LAYERS:
                continue
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            coords = point.findall(rest)
            via = re.search(r"\)\s+(VIA(\d)(\d)\S*|\S+)\s*;?\s*$", rest)
            if len(coords) == 2:
                (x0, y0), (x1, y1) = coords
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                nets[name][0][LAYERS.index(layer)] += length / units
            elif len(coords) == 1 and via:
                lower = LAYERS.index(layer)
                if lower < len(CUTS):
                    nets[name][1][lower] += 1
    if units is None:
        sys.exit(f"correlate_rc: no UNITS line in {path}")
    return nets


def read_spef(path):
    """Total capacitance (fF) and the sum of resistors (ohm) of every net"""
    names = {}
    nets = {}
    section = None
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    c_unit = 1e3
    r_unit = 1.0
    name = None
    with opened(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * res_scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = bare(names.get(words[1], words[1]))
                nets[name] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "res" and line.strip():
                words = line.split()
                nets[name][1] += float(words[3]) * r_unit
    if not nets:
        sys.exit(f"correlate_rc: no *D_NET in {path}")
    return nets


def fit(rows, values):
    """Least squares with the negative terms dropped one by one"""
    free = list(range(rows.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(rows[:, free], values, rcond=None)
        if (solution >= 0).all():
            full = numpy.zeros(rows.shape[1])
            full[free] = solution
            return full
        free.pop(int(numpy.argmin(solution)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="extraction of the routed database")
    parser.add_argument("--estimate", help="the flow's estimate of the same nets, as SPEF")
    parser.add_argument("--guide", help="global routing guides, for the guide length per layer")
    parser.add_argument("--rc", help="the layer RC script that the estimate used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"correlate_rc: reading {args.def_file}", flush=True)
    routed = read_def(args.def_file)
    print(f"correlate_rc: {len(routed)} nets in the DEF; reading {args.spef}", flush=True)
    extracted = read_spef(args.spef)
    print(f"correlate_rc: {len(extracted)} nets in the extraction", flush=True)

    # Keep nets with wire in both
    names = [name for name in routed if name in extracted and routed[name][0].sum() > 0.5]
    if len(names) < 1000:
        sys.exit(f"correlate_rc: only {len(names)} nets in common, names do not match")
    lengths = numpy.array([routed[name][0] for name in names])
    vias = numpy.array([routed[name][1] for name in names])
    caps = numpy.array([extracted[name][0] for name in names])
    resistances = numpy.array([extracted[name][1] for name in names])

    # Fit capacitance per um and resistance per um and per via
    unit_cap = fit(lengths, caps)
    unit_res = fit(numpy.hstack([lengths, vias]), resistances)
    cap_error = caps - lengths @ unit_cap
    res_error = resistances - numpy.hstack([lengths, vias]) @ unit_res
    print(f"correlate_rc: {len(names)} nets fitted, capacitance residual {numpy.std(cap_error):.3f} fF "
          f"on {caps.mean():.3f} fF mean, resistance residual {numpy.std(res_error):.1f} ohm "
          f"on {resistances.mean():.1f} ohm mean", flush=True)

    # Sum the guide length per layer
    guide_total = numpy.zeros(len(LAYERS))
    if args.guide:
        guide_total = read_guides(args.guide, set(names))

    with open(args.out, "w") as table:
        table.write("layer\trouted_um\tguide_um\tcap_ff_per_um\tres_ohm_per_um\n")
        for index, layer in enumerate(LAYERS):
            table.write(f"{layer}\t{lengths[:, index].sum():.1f}\t{guide_total[index]:.1f}\t"
                        f"{unit_cap[index]:.5f}\t{unit_res[index]:.3f}\n")
        for index, cut in enumerate(CUTS):
            table.write(f"{cut}\t{vias[:, index].sum():.0f}\t\t\t{unit_res[len(LAYERS) + index]:.3f}\n")
    print(f"correlate_rc: per-layer figures in {args.out}", flush=True)

    # Compare the flow's estimate net by net
    if args.estimate:
        estimated = read_spef(args.estimate)
        common = [name for name in names if name in estimated]
        if not common:
            sys.exit("correlate_rc: no net of the estimate matches the extraction")
        est_cap = numpy.array([estimated[name][0] for name in common])
        est_res = numpy.array([estimated[name][1] for name in common])
        ext_cap = numpy.array([extracted[name][0] for name in common])
        ext_res = numpy.array([extracted[name][1] for name in common])
        dominant = numpy.array([numpy.argmax(routed[name][0]) for name in common])
        with open(args.out + ".estimate", "w") as table:
            table.write("layer\tnets\text_cap_ff\test_cap_ff\text_res_ohm\test_res_ohm\n")
            for index, layer in enumerate(LAYERS):
                chosen = dominant == index
                if chosen.any():
                    table.write(f"{layer}\t{chosen.sum()}\t{ext_cap[chosen].sum():.1f}\t{est_cap[chosen].sum():.1f}\t"
                                f"{ext_res[chosen].sum():.0f}\t{est_res[chosen].sum():.0f}\n")
            table.write(f"all\t{len(common)}\t{ext_cap.sum():.1f}\t{est_cap.sum():.1f}\t"
                        f"{ext_res.sum():.0f}\t{est_res.sum():.0f}\n")
        print(f"correlate_rc: {len(common)} nets against the estimate: capacitance {est_cap.sum() / ext_cap.sum():.3f}, "
              f"resistance {est_res.sum() / ext_res.sum():.3f} of the extraction", flush=True)

        # Scale each layer's RC by what the extraction gives for what the estimate gives
        if args.rc:
            present = read_rc(args.rc)
            position = {name: at for at, name in enumerate(names)}
            index = [position[name] for name in common]
            est_unit_cap = fit(lengths[index], est_cap)
            est_unit_res = fit(numpy.hstack([lengths, vias])[index], est_res)
            with open(args.out + ".tcl", "w") as script:
                for layer_index, layer in enumerate(LAYERS):
                    if layer not in present:
                        sys.exit(f"correlate_rc: {layer} not in {args.rc}")
                    resistance, capacitance = present[layer]
                    if est_unit_cap[layer_index] > 0 and unit_cap[layer_index] > 0:
                        capacitance *= unit_cap[layer_index] / est_unit_cap[layer_index]
                    if est_unit_res[layer_index] > 0 and unit_res[layer_index] > 0:
                        resistance *= unit_res[layer_index] / est_unit_res[layer_index]
                    script.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
                for cut_index, cut in enumerate(CUTS):
                    resistance = unit_res[len(LAYERS) + cut_index] / 1000.0
                    script.write(f"set_layer_rc -via {cut} -resistance {resistance:.5E}\n")
            print(f"correlate_rc: scaled layer RC in {args.out}.tcl", flush=True)


def read_rc(path):
    """Resistance and capacitance per layer and via from set_layer_rc lines"""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            layer = options.get("-layer", options.get("-via"))
            values[layer] = (float(options.get("-resistance", 0)), float(options.get("-capacitance", 0)))
    return values


def read_guides(path, wanted):
    """Guide length per layer: each box's extent along its layer's direction, less one cell"""
    direction = {"M1": 1, "M2": 0, "M3": 1, "M4": 0, "M5": 1, "M6": 0, "M7": 1}
    total = numpy.zeros(len(LAYERS))
    name = None
    with opened(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                name = bare(words[0])
            elif len(words) == 5 and name in wanted and words[4] in LAYERS:
                x0, y0, x1, y1 = (float(word) / 1000.0 for word in words[:4])
                layer = words[4]
                extent = (x1 - x0) if direction[layer] == 0 else (y1 - y0)
                across = (y1 - y0) if direction[layer] == 0 else (x1 - x0)
                total[LAYERS.index(layer)] += max(extent - across, 0.0)
    return total


if __name__ == "__main__":
    main()
