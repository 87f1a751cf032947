#!/usr/bin/env python3
# ============================================================================
# layer_cap_fit.py  Capacitance per routing layer, fitted to an extraction
# ============================================================================
"""Fit one capacitance per unit length for each routing layer to the wire
capacitance that an extraction gives each net.

Inputs: a DEF of a routed database (write_def) and the output of
flow/net_caps.tcl in its spef mode on the same database. Each net's routed
length on Metal2 to Metal5 is summed from the DEF's ROUTED and NEW segments
(vias and RECT patches left out), and the least-squares fit of

    C_wire(net) = sum over layers of c_layer * length_layer(net)

gives c_layer in fF/um. The fit fails on a net of the capacitance file that
the DEF lacks, on a DEF without routed segments, or on a fit whose
coefficient of determination is under --min-r2.

    python3 scripts/layer_cap_fit.py --def route.def --caps route_caps.txt
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def lengths(path):
    """Routed length (um) by layer for each net of a DEF"""
    result = {}
    scale = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            found = UNITS.match(text)
            if found:
                scale = float(found.group(1))
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                result[net] = [0.0] * len(LAYERS)
            segment = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(.*)", text)
            if not segment or net is None or "RECT" in segment.group(2):
                continue
            points = POINT.findall(segment.group(2))
            if len(points) != 2 or segment.group(1) not in LAYERS:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            result[net][LAYERS.index(segment.group(1))] += (
                abs(int(x1) - int(x0)) + abs(int(y1) - int(y0)))
    if scale is None:
        sys.exit("layer_cap_fit: FAIL, no UNITS DISTANCE line in the DEF")
    for net in result:
        result[net] = [value / scale for value in result[net]]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--caps", required=True)
    parser.add_argument("--min-r2", type=float, default=0.9)
    args = parser.parse_args()

    routed = lengths(args.def_file)
    caps = {}
    with open(args.caps) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"layer_cap_fit: FAIL, unparsed line: {line.rstrip()}")
            caps[fields[0].replace("\\", "")] = float(fields[1]) * 1e15
    missing = [net for net in caps if net not in routed]
    if missing:
        sys.exit(f"layer_cap_fit: FAIL, {len(missing)} nets not in the DEF, first {missing[0]}")
    names = sorted(caps)
    matrix = np.array([routed[net] for net in names])
    if not matrix.any():
        sys.exit("layer_cap_fit: FAIL, the DEF has no routed segments")
    target = np.array([caps[net] for net in names])
    coef, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    fitted = matrix @ coef
    r2 = 1 - ((target - fitted) ** 2).sum() / ((target - target.mean()) ** 2).sum()
    total = matrix.sum(axis=0)
    print(f"layer_cap_fit: {len(names)} nets, coefficient of determination {r2:.4f}")
    for layer, value, length in zip(LAYERS, coef, total):
        print(f"  {layer}: {value:.4f} fF/um over {length:,.0f} um")
    if r2 < args.min_r2:
        sys.exit(f"layer_cap_fit: FAIL, coefficient of determination {r2:.4f} under {args.min_r2}")
    print("layer_cap_fit: PASS")


if __name__ == "__main__":
    main()
