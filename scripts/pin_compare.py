#!/usr/bin/env python3
# ============================================================================
# pin_compare.py  Pins of the base and narrow revisions compared
# ============================================================================
#
# Bad input: tests/cases/pin_compare/north_pin_moved.tcl moves ch_data[0] of
# the narrow database one Metal2 track east, which must fail:
#   GOOD_ODB=NARROW.odb BAD_ODB=/tmp/north_pin_moved.odb \
#     openroad -no_init -exit tests/cases/pin_compare/north_pin_moved.tcl
#   python3 scripts/pin_compare.py --base BASE.odb --narrow /tmp/north_pin_moved.odb

import argparse
import json
import os
import subprocess
import sys
import tempfile

EDGES = ["north", "south", "west", "notch", "east"]


# ============================================================================
# Database dump (runs inside openroad -python)
# ============================================================================

def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        pins[bterm.getName()] = {"type": bterm.getSigType(), "shapes": sorted(shapes)}
    with open(out_path, "w") as stream:
        json.dump({"dbu": block.getDbUnitsPerMicron(), "polygon": polygon, "pins": pins}, stream)


def read_pins(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "pins.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--dump-odb", odb_path, "--dump", out]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode or not os.path.exists(out):
            print(result.stdout[-2000:])
            sys.exit(f"pin_compare: {odb_path} could not be read")
        with open(out) as stream:
            return json.load(stream)


# ============================================================================
# Edges
# ============================================================================

def outline(facts):
    xs = [x for x, _ in facts["polygon"]]
    ys = [y for _, y in facts["polygon"]]
    # The notch's inner corner is the one vertex off the bounding box
    inner = [(x, y) for x, y in facts["polygon"] if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    notch_x, notch_y = inner[0] if inner else (min(xs), min(ys))
    return {"east": max(xs), "north": max(ys), "notch_x": notch_x, "notch_y": notch_y}


def edge_of(shapes, box):
    def all_shapes(test):
        return bool(shapes) and all(test(s) for s in shapes)

    if all_shapes(lambda s: s[4] == box["north"]):
        return "north"
    if all_shapes(lambda s: s[3] == box["east"]):
        return "east"
    if all_shapes(lambda s: s[1] == 0):
        return "west"
    if all_shapes(lambda s: s[2] == 0 and s[1] >= box["notch_x"]):
        return "south"
    if all_shapes(lambda s: (box["notch_y"] in (s[2], s[4]) and s[3] <= box["notch_x"])
                  or (box["notch_x"] in (s[1], s[3]) and s[4] <= box["notch_y"])):
        return "notch"
    return "none"


# ============================================================================
# Comparison
# ============================================================================

def compare(base, narrow, strip_um):
    dbu = base["dbu"]
    strip = round(strip_um * dbu)
    base_box, narrow_box = outline(base), outline(narrow)
    findings = []
    counts = {edge: {"pins": 0, "equal": 0, "moved": 0, "wrong": 0} for edge in EDGES + ["none"]}

    measured_strip = base_box["east"] - narrow_box["east"]
    if measured_strip != strip:
        findings.append(f"outline: east edge moved by {measured_strip / dbu} um, not {strip_um} um")

    signals = {name: pin for name, pin in base["pins"].items() if pin["type"] not in ("POWER", "GROUND")}
    narrow_signals = {name: pin for name, pin in narrow["pins"].items() if pin["type"] not in ("POWER", "GROUND")}
    for name in sorted(set(narrow_signals) - set(signals)):
        findings.append(f"{name}: only in the narrow revision")

    for name, pin in sorted(signals.items()):
        edge = edge_of(pin["shapes"], base_box)
        count = counts[edge]
        count["pins"] += 1
        other = narrow_signals.get(name)
        if other is None:
            findings.append(f"{name}: missing in the narrow revision")
            count["wrong"] += 1
            continue
        if edge == "east":
            wanted = sorted([layer, x1 - strip, y1, x2 - strip, y2] for layer, x1, y1, x2, y2 in pin["shapes"])
            if other["shapes"] == wanted and edge_of(other["shapes"], narrow_box) == "east":
                count["moved"] += 1
            else:
                count["wrong"] += 1
                findings.append(f"{name}: east pin at {other['shapes']}, expected {wanted}")
        elif edge == "none":
            count["wrong"] += 1
            findings.append(f"{name}: on no edge of the base revision")
        elif other["shapes"] == pin["shapes"]:
            count["equal"] += 1
        else:
            count["wrong"] += 1
            findings.append(f"{name}: {edge} pin moved from {pin['shapes']} to {other['shapes']}")

    # East pins in the same order from north to south
    def east_order(pins, box):
        east = [(max(s[4] for s in pin["shapes"]), name) for name, pin in pins.items()
                if edge_of(pin["shapes"], box) == "east"]
        return [name for _, name in sorted(east, reverse=True)]

    if east_order(signals, base_box) != east_order(narrow_signals, narrow_box):
        findings.append("east pins: order differs")

    # Supply pins follow the grid, whose east end changes with the outline
    supply = {}
    for net in ("VDD", "VSS"):
        before = {tuple(s) for s in base["pins"].get(net, {}).get("shapes", [])}
        after = {tuple(s) for s in narrow["pins"].get(net, {}).get("shapes", [])}
        supply[net] = (len(before & after), len(before - after), len(after - before))
    return counts, findings, supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="final database of the base revision")
    parser.add_argument("--narrow", help="final database of the narrow revision")
    parser.add_argument("--strip", type=float, default=125.6, help="width given up on the east edge, um")
    parser.add_argument("--table", help="counts per edge as tab-separated values")
    parser.add_argument("--dump-odb", help=argparse.SUPPRESS)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.dump_odb, args.dump)
        return 0
    for path in (args.base, args.narrow):
        if not path or not os.path.exists(path):
            print(f"pin_compare: database {path} not found")
            return 1

    counts, findings, supply = compare(read_pins(args.base), read_pins(args.narrow), args.strip)

    rows = [("Edge", "Pins", "Equal", "Moved west", "Wrong")]
    for edge in EDGES + ["none"]:
        count = counts[edge]
        if edge == "none" and not count["pins"]:
            continue
        rows.append((edge, str(count["pins"]), str(count["equal"]), str(count["moved"]), str(count["wrong"])))
    total = [sum(counts[edge][key] for edge in counts) for key in ("pins", "equal", "moved", "wrong")]
    rows.append(("all", *[str(value) for value in total]))
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    for row in rows:
        print("  ".join(f"{cell:>{widths[i]}}" if i else f"{cell:<{widths[i]}}" for i, cell in enumerate(row)))
    for net, (same, removed, added) in supply.items():
        print(f"supply {net}: {same} shapes equal, {removed} removed, {added} added (not judged)")
    if args.table:
        with open(args.table, "w") as stream:
            for row in rows:
                stream.write("\t".join(row) + "\n")

    for finding in findings[:50]:
        print(f"FAIL {finding}")
    if len(findings) > 50:
        print(f"... and {len(findings) - 50} more")
    print(f"pin_compare: {'PASS' if not findings else f'FAIL ({len(findings)} findings)'}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
