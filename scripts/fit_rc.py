#!/usr/bin/env python3
"""Fits wire capacitance and resistance per routing layer to an extraction.

Usage: fit_rc.py ROUTED.def EXTRACTED.spef

Prints set_layer_rc lines for Metal2 to Metal5 (kohm/um and pF/um), fitted by
least squares over every net longer than 150 um: routed length per layer from
the DEF against the net's total capacitance and resistance in the SPEF.
"""

import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH = 150.0


def routed_lengths(def_path):
    lengths = {}
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    in_nets = False
    net = None
    with open(def_path) as file:
        for line in file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            segment = re.search(r"(?:ROUTED|NEW) (\S+)", text)
            if not segment or net is None or segment.group(1) not in LAYERS:
                continue
            previous = None
            length = 0
            for x, y in point.findall(text):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
            lengths[net][segment.group(1)] += length / 1000.0
    if not lengths:
        sys.exit(f"fit_rc: no routed nets in {def_path}")
    return lengths


def extracted_totals(spef_path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(spef_path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names" and re.match(r"\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2]) * 1000.0
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f"fit_rc: no nets in {spef_path}")
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted_totals(sys.argv[2])
    nets = [net for net in capacitance if net in lengths and sum(lengths[net].values()) > MINIMUM_LENGTH]
    if len(nets) < 100:
        sys.exit(f"fit_rc: only {len(nets)} nets longer than {MINIMUM_LENGTH} um are in both files")
    lengths_by_layer = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    cap_fit = numpy.linalg.lstsq(lengths_by_layer, numpy.array([capacitance[net] for net in nets]), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(lengths_by_layer, numpy.array([resistance[net] for net in nets]), rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        sys.exit(f"fit_rc: fit without physical meaning (fF/um {cap_fit}, ohm/um {res_fit})")
    totals = lengths_by_layer.sum(axis=0)
    print(f"# {len(nets)} nets, routed length per layer (um): " + " ".join(f"{length:.0f}" for length in totals))
    for layer, res, cap in zip(LAYERS, res_fit, cap_fit):
        print(f"set_layer_rc -layer {layer} -resistance {res / 1000:.3g} -capacitance {cap / 1000:.3g}")
    weight = totals / totals.sum()
    print(f"# length-weighted mean: {weight @ res_fit:.3f} ohm/um, {weight @ cap_fit:.3f} fF/um")


if __name__ == "__main__":
    main()
