#!/usr/bin/env python3
# ============================================================================
# pin_report.py  Pins by edge, layer, order and track
# ============================================================================
#
# Bad input: tests/cases/pin_report/misplaced_pins.tcl moves clk onto the
# west line inside the notch, puts s_axi_awvalid on Metal2, swaps the places
# of s_axi_bvalid and s_axi_arvalid and moves ch_data[0] off its track:
#   GOOD_ODB=build/cursa_evb/results/6_final.odb BAD_ODB=/tmp/misplaced_pins.odb \
#     openroad -no_init -exit tests/cases/pin_report/misplaced_pins.tcl
#   python3 scripts/pin_report.py --odb /tmp/misplaced_pins.odb --table /tmp/misplaced_pins.tsv

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

TOLERANCE = 0.001

# Edges and layers of the integration notes' pin table; readout pins keep
# to the quarter of a notch edge next to the inner corner
PLAN = [
    ("channel", r"ch_", {"north": "Metal2"}),
    ("fast command", r"fc_", {"south": "Metal2"}),
    ("readout", r"ro_", {"notch north": "Metal2", "notch east": "Metal3"}),
    ("AXI4-Lite", r"s_axi_", {"east": "Metal3"}),
    ("clock, reset, test", r"(clk|axi_clk|rst_n|axi_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$",
     {"west": "Metal3"}),
]
CORNER_SHARE = 0.25

# AXI4-Lite channels from north to south
AXI_ORDER = ["aw", "w", "b", "ar", "r"]


# ============================================================================
# Database dump (runs inside openroad -python)
# ============================================================================

def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    polygon = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]

    tracks = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer().getName()
        tracks[layer] = {
            "x": [[origin / dbu, count, step / dbu] for origin, count, step in
                  (grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX()))],
            "y": [[origin / dbu, count, step / dbu] for origin, count, step in
                  (grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY()))],
        }

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append([shape.getTechLayer().getName(), shape.xMin() / dbu, shape.yMin() / dbu,
                               shape.xMax() / dbu, shape.yMax() / dbu])
        ports.append({"name": bterm.getName(), "shapes": shapes})

    with open(out_path, "w") as stream:
        json.dump({"polygon": polygon, "tracks": tracks, "ports": ports}, stream)


# ============================================================================
# Edges of the L
# ============================================================================

def edges_of(polygon):
    """Named edges: the outer four, and the notch's two inner edges."""
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    named = []
    points = polygon if polygon[0] != polygon[-1] else polygon[:-1]
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if abs(y1 - y2) < TOLERANCE:
            if abs(y1 - max(ys)) < TOLERANCE:
                name = "north"
            elif abs(y1 - min(ys)) < TOLERANCE:
                name = "south"
            else:
                name = "notch north"
            named.append((name, "h", y1, min(x1, x2), max(x1, x2)))
        else:
            if abs(x1 - max(xs)) < TOLERANCE:
                name = "east"
            elif abs(x1 - min(xs)) < TOLERANCE:
                name = "west"
            else:
                name = "notch east"
            named.append((name, "v", x1, min(y1, y2), max(y1, y2)))
    return named


def edge_of(shape, edges):
    _, x1, y1, x2, y2 = shape
    for name, kind, line, low, high in edges:
        if kind == "h":
            touches = abs(y1 - line) < TOLERANCE or abs(y2 - line) < TOLERANCE
            if touches and low - TOLERANCE <= x1 and x2 <= high + TOLERANCE:
                return name
        else:
            touches = abs(x1 - line) < TOLERANCE or abs(x2 - line) < TOLERANCE
            if touches and low - TOLERANCE <= y1 and y2 <= high + TOLERANCE:
                return name
    return None


def on_track(value, patterns):
    for origin, count, step in patterns:
        index = round((value - origin) / step)
        if 0 <= index < count and abs(origin + index * step - value) < TOLERANCE:
            return True
    return False


# ============================================================================
# Report
# ============================================================================

def report(facts, table_path):
    edges = edges_of(facts["polygon"])
    inner = {name: (kind, line, low, high) for name, kind, line, low, high in edges}
    misses = []
    rows = []

    for port in sorted(facts["ports"], key=lambda port: port["name"]):
        name = port["name"]
        plan = next(((label, sides) for label, pattern, sides in PLAN if re.match(pattern, name)), None)
        if plan is None:
            misses.append(f"{name}: no edge in the pin table")
            continue
        label, sides = plan
        if len(port["shapes"]) != 1:
            misses.append(f"{name}: {len(port['shapes'])} pin shapes")
            if not port["shapes"]:
                continue
        shape = port["shapes"][0]
        layer, x1, y1, x2, y2 = shape
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        edge = edge_of(shape, edges)
        rows.append({"name": name, "group": label, "edge": edge, "layer": layer, "x": x, "y": y,
                     "along": x if edge in ("north", "south", "notch north") else y})

        if edge is None:
            misses.append(f"{name}: off the outline at ({x:.2f}, {y:.2f}) on {layer}")
            continue
        if edge not in sides:
            misses.append(f"{name}: on the {edge} edge, planned {' or '.join(sides)}")
            continue
        if layer != sides[edge]:
            misses.append(f"{name}: on {layer}, planned {sides[edge]} on the {edge} edge")
        across = "x" if edge in ("north", "south", "notch north") else "y"
        if layer in facts["tracks"] and not on_track(x if across == "x" else y, facts["tracks"][layer][across]):
            misses.append(f"{name}: {across} {x if across == 'x' else y:.3f} is off the {layer} tracks")
        if label == "readout":
            _, _, low, high = inner[edge]
            reach = CORNER_SHARE * (high - low)
            distance = high - (x if edge == "notch north" else y)
            if distance > reach + TOLERANCE:
                misses.append(f"{name}: {distance:.1f} um from the notch's inner corner, at most {reach:.1f}")

    # Order along each edge: west to east, then south to north
    by_edge = {}
    for row in rows:
        if row["edge"]:
            by_edge.setdefault(row["edge"], []).append(row)
    for edge, members in by_edge.items():
        members.sort(key=lambda row: row["along"])
        for order, row in enumerate(members):
            row["order"] = order
        for first, second in zip(members, members[1:]):
            if first["layer"] == second["layer"] and second["along"] - first["along"] < TOLERANCE:
                misses.append(f"{first['name']} and {second['name']}: same place on the {edge} edge")

    # AXI4-Lite channels in order from the north
    east = [row for row in by_edge.get("east", []) if row["group"] == "AXI4-Lite"]
    east.sort(key=lambda row: -row["along"])
    channels = [AXI_ORDER.index(re.match(r"s_axi_(aw|w|b|ar|r)", row["name"]).group(1)) for row in east]
    for row, before, after in zip(east[1:], channels, channels[1:]):
        if after < before:
            misses.append(f"{row['name']}: out of channel order on the east edge (AW, W, B, AR, R from the north)")

    # Full table
    with open(table_path, "w") as stream:
        stream.write("edge\torder\tport\tlayer\tx_um\ty_um\n")
        for row in sorted(rows, key=lambda row: (row["edge"] or "~", row.get("order", 0))):
            stream.write(f"{row['edge'] or 'off'}\t{row.get('order', '')}\t{row['name']}\t{row['layer']}\t"
                         f"{row['x']:.3f}\t{row['y']:.3f}\n")

    # Summary by edge
    print(f"{'Edge':<12}{'Pins':>6}  {'Layers':<14}{'From':>10}{'To':>10}{'Pitch min':>11}{'Pitch max':>11}  First and last")
    for edge, *_ in edges:
        members = by_edge.get(edge, [])
        if not members:
            print(f"{edge:<12}{0:>6}")
            continue
        steps = [b["along"] - a["along"] for a, b in zip(members, members[1:])]
        layers = " ".join(sorted({row["layer"] for row in members}))
        pitch_min = f"{min(steps):.2f}" if steps else "-"
        pitch_max = f"{max(steps):.2f}" if steps else "-"
        print(f"{edge:<12}{len(members):>6}  {layers:<14}{members[0]['along']:>10.2f}{members[-1]['along']:>10.2f}"
              f"{pitch_min:>11}{pitch_max:>11}  {members[0]['name']} .. {members[-1]['name']}")
    print(f"pin table: {table_path}")
    for miss in misses:
        print(f"miss: {miss}")
    print(f"pin_report: {'PASS' if not misses else f'FAIL ({len(misses)} misses)'}")
    return 1 if misses else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--table", default="build/pin_report/pins.tsv")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.odb, args.dump)
        return 0

    if not os.path.exists(args.odb):
        print(f"pin_report: {args.odb} not found")
        print("pin_report: FAIL")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        facts_path = os.path.join(folder, "pins.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__),
                   "--odb", args.odb, "--dump", facts_path]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode or not os.path.exists(facts_path):
            print(result.stdout[-3000:])
            print("pin_report: the database could not be read")
            print("pin_report: FAIL")
            return 1
        with open(facts_path) as stream:
            facts = json.load(stream)

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    return report(facts, args.table)


if __name__ == "__main__":
    sys.exit(main())
