#!/usr/bin/env python3
# ============================================================================
# power_sources.py  IR feed points where chip straps cross ours
# ============================================================================
#
# Prints the [power] sources of signoff/cursa_evb.toml. The chip's TopMetal2
# straps run east to west, each net every PITCH um, VDD at FIRST + k * PITCH
# and VSS half a pitch above; a feed point is wherever one crosses a
# TopMetal1 wire of its own net. Fails when a net gets no feed point.
#   python3 scripts/power_sources.py --odb build/cursa_evb/results/6_final.odb

import argparse
import json
import os
import subprocess
import sys
import tempfile


# ============================================================================
# Database dump (runs inside openroad -python)
# ============================================================================

def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    straps = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "TopMetal1":
                    continue
                straps.append([net.getName(), wire.xMin() / dbu, wire.yMin() / dbu,
                               wire.xMax() / dbu, wire.yMax() / dbu])
    die = block.getDieArea()
    with open(out_path, "w") as stream:
        json.dump({"straps": straps, "height": die.yMax() / dbu}, stream)


# ============================================================================
# Crossings
# ============================================================================

def feed_points(facts, pitch, first):
    offsets = {"VDD": first, "VSS": first + pitch / 2}
    points = {net: [] for net in offsets}
    for net, x1, y1, x2, y2 in facts["straps"]:
        if net not in offsets or y2 - y1 < x2 - x1:
            continue
        centre = round((x1 + x2) / 2, 3)
        y = offsets[net]
        while y <= facts["height"]:
            if y1 <= y <= y2:
                points[net].append((centre, round(y, 3)))
            y += pitch
    return {net: sorted(set(found)) for net, found in points.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pitch", type=float, default=151.2)
    parser.add_argument("--first", type=float, default=75.6)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.odb, args.dump)
        return 0

    if not os.path.exists(args.odb):
        print(f"power_sources: {args.odb} not found", file=sys.stderr)
        return 1
    with tempfile.TemporaryDirectory() as folder:
        facts_path = os.path.join(folder, "straps.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__),
                   "--odb", args.odb, "--dump", facts_path]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode or not os.path.exists(facts_path):
            print(result.stdout, file=sys.stderr)
            print("power_sources: the database could not be read", file=sys.stderr)
            return 1
        with open(facts_path) as stream:
            facts = json.load(stream)

    points = feed_points(facts, args.pitch, args.first)
    print(f"# Written by scripts/power_sources.py --pitch {args.pitch:g} --first {args.first:g}")
    print("[power.sources]")
    for net, found in points.items():
        print(f"{net} = [")
        for index in range(0, len(found), 4):
            items = ", ".join(f'["TopMetal1", {x:8.2f}, {y:7.1f}]' for x, y in found[index:index + 4])
            print(f"  {items},")
        print("]")
    empty = [net for net, found in points.items() if not found]
    for net in empty:
        print(f"power_sources: no TopMetal1 wire of {net} crosses a chip strap", file=sys.stderr)
    return 1 if empty else 0


if __name__ == "__main__":
    sys.exit(main())
