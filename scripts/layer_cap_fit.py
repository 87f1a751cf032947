#!/usr/bin/env python3
# ============================================================================
# layer_cap_fit.py  Layer capacitances of the global-route estimate, fitted
#                   to the routed extraction
# ============================================================================
"""Fit one capacitance per unit length for each routing layer, so that the
global route's estimate of each net's wire capacitance matches what the
extraction of the routed layout gives it.

Inputs, all from flow/net_caps.tcl on the same netlist:
  --routed   the spef mode, on the routed database with the extraction's SPEF
  --unit     LAYER=FILE for Metal2 to Metal5: the grt mode on the global-route
             database with flow/layer_rc_unit.tcl as LAYER_PARASITICS_FILE and
             NET_CAPS_UNIT_LAYER=LAYER, so that each net's wire capacitance in
             fF is its global-route length on that layer in um

The least-squares fit of C_routed(net) = sum of c_layer * length_layer(net)
gives c_layer in fF/um. The script prints it, and the ratio of routed to
estimated capacitance by size of net with the fitted and with --stock
values. It fails on a line it cannot parse, on a net that one input has and
another lacks, on a layer with no length, or on a coefficient of
determination under --min-r2.
"""
import argparse
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
BINS = [(0, 5), (5, 20), (20, 50), (50, 100), (100, 200), (200, float("inf"))]


def read_caps(path):
    """Wire capacitance in fF of each net of a net_caps.tcl output"""
    caps = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"layer_cap_fit: FAIL, unparsed line in {path}: {line.rstrip()}")
            caps[fields[0]] = float(fields[1]) * 1e15
    if not caps:
        sys.exit(f"layer_cap_fit: FAIL, no net in {path}")
    return caps


def ratios(routed, estimated):
    """Routed over estimated capacitance by size of net (routed fF)"""
    text = []
    for low, high in BINS:
        chosen = (routed >= low) & (routed < high)
        text.append(f"{routed[chosen].sum() / estimated[chosen].sum():.2f}"
                    if chosen.any() else "-")
    return " ".join(text) + f", all {routed.sum() / estimated.sum():.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--unit", action="append", required=True, metavar="LAYER=FILE")
    parser.add_argument("--stock", default="0.169121,0.182832,0.166454,0.0857431",
                        help="the platform's Metal2 to Metal5 values, fF/um")
    parser.add_argument("--min-r2", type=float, default=0.9)
    args = parser.parse_args()

    routed = read_caps(args.routed)
    units = dict(item.split("=", 1) for item in args.unit)
    if sorted(units) != sorted(LAYERS):
        sys.exit(f"layer_cap_fit: FAIL, --unit must name {', '.join(LAYERS)}")
    lengths = {layer: read_caps(units[layer]) for layer in LAYERS}
    names = sorted(routed)
    for layer in LAYERS:
        if set(lengths[layer]) != set(names):
            sys.exit(f"layer_cap_fit: FAIL, the nets of {units[layer]} differ from those of {args.routed}")
    matrix = np.array([[lengths[layer][net] for layer in LAYERS] for net in names])
    target = np.array([routed[net] for net in names])
    totals = matrix.sum(axis=0)
    if (totals <= 0).any():
        sys.exit("layer_cap_fit: FAIL, a layer has no global-route length")
    coef, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    fitted = matrix @ coef
    r2 = 1 - ((target - fitted) ** 2).sum() / ((target - target.mean()) ** 2).sum()
    stock = np.array([float(value) for value in args.stock.split(",")])

    print(f"layer_cap_fit: {len(names)} nets, coefficient of determination {r2:.4f}")
    for layer, value, length, old in zip(LAYERS, coef, totals, stock):
        print(f"  {layer}: {value:.4f} fF/um (platform {old:.4f}) over {length:,.0f} um of global route")
    print("routed over estimated, nets of routed " +
          " ".join(f"{low}-{high}" for low, high in BINS[:-1]) + f" {BINS[-1][0]}+ fF:")
    print(f"  platform values: {ratios(target, matrix @ stock)}")
    print(f"  fitted values:   {ratios(target, fitted)}")
    if r2 < args.min_r2:
        sys.exit(f"layer_cap_fit: FAIL, coefficient of determination {r2:.4f} under {args.min_r2}")
    print("layer_cap_fit: PASS")


if __name__ == "__main__":
    main()
