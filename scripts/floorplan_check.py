#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py  Placed floorplan against the floorplan and scan targets
# ============================================================================
#
# Bad input: tests/cases/floorplan/wrong_settings.mk sets MAX_ROUTING_LAYER to
# TopMetal2 and a notch 100 um narrower than the one built, so the routing
# layer and notch pin rows must fail on a good database:
#   python3 scripts/floorplan_check.py --odb PLACED.odb \
#       --settings flow/outline.mk flow/config.mk tests/cases/floorplan/wrong_settings.mk

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Plan's table: instance pattern, row, column (west to east from 0)
MACRO_TABLE = [
    (r"u_group_0\b.*u_sram", "A", 0), (r"u_group_1\b.*u_sram", "A", 1), (r"u_group_2\b.*u_sram", "A", 2),
    (r"u_group_3\b.*u_sram", "B", 0), (r"u_group_4\b.*u_sram", "B", 1), (r"u_group_5\b.*u_sram", "B", 2),
    (r"u_readout_fifo\b.*u_sram", "C", 0), (r"u_group_6\b.*u_sram", "C", 1), (r"u_group_7\b.*u_sram", "C", 2),
]
ROW_ORIENT = {"A": "MX", "B": "R0", "C": "R0"}
WEST_PORTS = re.compile(r"^(clk|axi_clk|rst_n|axi_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


# ============================================================================
# Database dump (runs inside openroad -python)
# ============================================================================

def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    facts["insts"] = []
    for inst in block.getInsts():
        master = inst.getMaster()
        facts["insts"].append({
            "name": inst.getName(), "master": master.getName(), "block": master.isBlock(),
            "box": box(inst.getBBox()), "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "area": master.getWidth() * master.getHeight() / dbu / dbu,
        })

    facts["blockages"] = [box(blockage.getBBox()) for blockage in block.getBlockages()
                          if not blockage.isSoft()]

    facts["ports"] = []
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append([shape.getTechLayer().getName()] + box(shape))
        facts["ports"].append({"name": bterm.getName(), "type": bterm.getSigType(), "shapes": shapes})

    facts["supply_layers"] = sorted({wire.getTechLayer().getName()
                                     for net in block.getNets() if net.isSpecial()
                                     for swire in net.getSWires() for wire in swire.getWires()
                                     if wire.getTechLayer() is not None})

    # Chains: from each scan input through buffer trees and SCD to Q, to a
    # scan output
    def next_stop(net):
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for port in current.getBTerms():
                if port.getName().startswith("scan_out["):
                    return ("port", port.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SCD":
                    return ("flop", inst)
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", inst.getMaster().getName()):
                    output = inst.findITerm("X") or inst.findITerm("Y")
                    queue.append(output.getNet())
        return None

    chains = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in[") or bterm.getNet() is None:
            continue
        net, flops, end = bterm.getNet(), 0, None
        while flops < 1000000:
            stop = next_stop(net)
            if stop is None:
                break
            if stop[0] == "port":
                end = stop[1]
                break
            flops += 1
            net = stop[1].findITerm("Q").getNet()
        if flops:
            chains.append({"start": bterm.getName(), "end": end, "flops": flops})
    facts["chains"] = chains

    with open(out_path, "w") as stream:
        json.dump(facts, stream)


# ============================================================================
# Settings
# ============================================================================

def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|=)\s*(.*?)\s*$")
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = pattern.match(line)
                if not match or "$(" in match.group(3):
                    continue
                name, kind, value = match.groups()
                if kind == "?=" and name in os.environ:
                    value = os.environ[name]
                settings[name] = value
    return settings


def read_routing_targets(path):
    import tomllib
    with open(path, "rb") as stream:
        return tomllib.load(stream).get("routing", {})


# ============================================================================
# Geometry
# ============================================================================

def union_area(boxes, clip):
    """Area of the union of boxes, clipped to one box, by coordinate sweep."""
    clipped = []
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = max(x1, clip[0]), max(y1, clip[1]), min(x2, clip[2]), min(y2, clip[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def l_core_parts(facts, settings):
    """The L core as two boxes: the part above the notch and the part east of it."""
    margin = float(settings["OUTLINE_CORE_MARGIN"])
    notch_x = float(settings["NOTCH_WIDTH"]) + margin
    notch_y = float(settings["NOTCH_HEIGHT"]) + margin
    x1, y1, x2, y2 = facts["core"]
    return [(x1, notch_y, x2, y2), (notch_x, y1, x2, notch_y)]


# ============================================================================
# Checks
# ============================================================================

def check(facts, settings, routing, stage="placed", narrow=False):
    rows = []

    def row(name, measured, target, passed):
        rows.append((name, str(measured), str(target), "pass" if passed else "FAIL"))

    # The narrow revision is held to the base's pin limit and strip
    base_width = float(settings["OUTLINE_WIDTH"])
    width = float(settings["NARROW_WIDTH"]) if narrow else base_width
    height = float(settings["OUTLINE_HEIGHT"])
    notch_width = float(settings["NOTCH_WIDTH"])
    notch_height = float(settings["NOTCH_HEIGHT"])
    pin_limit = 0.9 * 0.96 * base_width
    tolerance = 0.01

    # Outline
    die = facts["die"]
    row("outline um", f"{die[2]:.1f} x {die[3]:.1f}", f"{width:g} x {height:g}",
        abs(die[2] - width) < tolerance and abs(die[3] - height) < tolerance)

    # Utilization over the placeable L
    macros = [inst for inst in facts["insts"] if inst["block"]]
    cells = [inst for inst in facts["insts"] if not inst["block"]
             and not re.match(r"sg13g2_(fill|decap)", inst["master"])]
    parts = l_core_parts(facts, settings)
    keepouts = facts["blockages"] + [inst["box"] for inst in macros]
    core_area = sum((p[2] - p[0]) * (p[3] - p[1]) for p in parts)
    placeable = core_area - sum(union_area(keepouts, part) for part in parts)
    cell_area = sum(inst["area"] for inst in cells)
    utilization = 100.0 * cell_area / placeable
    suffix = "_FINAL" if stage == "final" else ""
    low = float(settings[f"UTILIZATION{suffix}_MIN"])
    high = float(settings[f"UTILIZATION{suffix}_MAX"])
    row("standard cells", len(cells), "", True)
    row("cell area um2", f"{cell_area:.0f}", "", True)
    row("placeable area um2", f"{placeable:.0f}", "", True)
    row("utilization %", f"{utilization:.1f}", f"{low:g} to {high:g}", low <= utilization <= high)

    # Keep-outs: halos, column gaps and slot covered, and empty of cells
    halo_pin, halo_side = float(settings["MACRO_HALO_PIN"]), float(settings["MACRO_HALO_SIDE"])
    by_place = {}
    for pattern, row_name, column in MACRO_TABLE:
        found = [inst for inst in macros if re.search(pattern, inst["name"])]
        if len(found) == 1:
            by_place[(row_name, column)] = found[0]
    required = []
    for (row_name, column), inst in by_place.items():
        x1, y1, x2, y2 = inst["box"]
        pins_north = ROW_ORIENT[row_name] == "MX"
        required.append((x1 - halo_side, y1 - (halo_side if pins_north else halo_pin),
                         x2 + halo_side, y2 + (halo_pin if pins_north else halo_side)))
    if len(by_place) == 9:
        for column in (0, 1):
            west, east = by_place[("B", column)]["box"], by_place[("B", column + 1)]["box"]
            required.append((west[2], west[1], east[0], by_place[("A", column)]["box"][3]))
            west, east = by_place[("C", column)]["box"], by_place[("C", column + 1)]["box"]
            required.append((west[2], west[1], east[0], west[3]))
        required.append((by_place[("B", 0)]["box"][0], by_place[("B", 0)]["box"][3],
                         by_place[("B", 2)]["box"][2], by_place[("A", 0)]["box"][1]))
    uncovered = 0.0
    for box in required:
        area = (box[2] - box[0]) * (box[3] - box[1])
        uncovered += area - union_area(keepouts, box)
    row("keep-out not blocked um2", f"{max(uncovered, 0.0):.1f}", "0", len(required) == 14 and uncovered < 1.0)
    intruders = [inst["name"] for inst in cells if any(overlaps(inst["box"], box) for box in keepouts)]
    row("cells in keep-outs", len(intruders), "0", not intruders)

    # Macros: table place, orientation, fixed, clear of the narrow strip
    row("SRAMs found by name", f"{len(by_place)} of {sum(1 for m in macros if m['master'] == SRAM)}",
        "9 of 9", len(by_place) == 9 and len(macros) == 9)
    wrong_orient = [inst["name"] for (row_name, _), inst in by_place.items()
                    if inst["orient"] != ROW_ORIENT[row_name]]
    row("SRAM orientation misses", len(wrong_orient), "0 (A MX, B and C R0)", not wrong_orient)
    order_ok = len(by_place) == 9
    if order_ok:
        for row_name in "ABC":
            xs = [by_place[(row_name, column)]["box"][0] for column in range(3)]
            order_ok &= xs == sorted(xs)
        for column in range(3):
            ys = [by_place[(row_name, column)]["box"][1] for row_name in "CBA"]
            order_ok &= ys == sorted(ys)
    row("SRAM rows and columns", "as planned" if order_ok else "out of order", "as planned", order_ok)
    loose = [inst["name"] for inst in macros if inst["status"] != "FIRM"]
    row("SRAMs not fixed", len(loose), "0", not loose)
    strip = 0.96 * base_width
    east = max((inst["box"][2] for inst in macros), default=0.0)
    row("SRAM east edge um", f"{east:.2f}", f"< {strip:.1f}", east < strip)

    # Pins by edge
    def on_edge(shapes, test):
        return bool(shapes) and all(test(s) for s in shapes)

    def north(s): return abs(s[4] - height) < tolerance
    def south(s): return abs(s[2]) < tolerance
    def east_edge(s): return abs(s[3] - width) < tolerance
    def west(s): return abs(s[1]) < tolerance

    def notch(s):
        return ((abs(s[2] - notch_height) < tolerance or abs(s[4] - notch_height) < tolerance) and s[3] <= notch_width) \
            or ((abs(s[1] - notch_width) < tolerance or abs(s[3] - notch_width) < tolerance) and s[4] <= notch_height)

    signals = [p for p in facts["ports"] if p["type"] not in ("POWER", "GROUND")]
    groups = [
        ("ch_ north, west of 86.4%", lambda n: n.startswith("ch_"),
         lambda s: north(s) and s[3] <= pin_limit),
        ("fc_ south, east of notch, west of 86.4%", lambda n: n.startswith("fc_"),
         lambda s: south(s) and s[1] >= notch_width and s[3] <= pin_limit),
        ("ro_ on notch edges", lambda n: n.startswith("ro_"), notch),
        ("s_axi_ east", lambda n: n.startswith("s_axi_"), east_edge),
        ("clocks, resets, test west", lambda n: WEST_PORTS.match(n), west),
    ]
    for label, select, test in groups:
        members = [p for p in signals if select(p["name"])]
        misses = [p["name"] for p in members if not on_edge(p["shapes"], test)]
        row(f"pins {label}", f"{len(members) - len(misses)} of {len(members)}", "all", members and not misses)
    unplanned = [p["name"] for p in signals if not any(select(p["name"]) for _, select, _ in groups)]
    row("pins without an edge", len(unplanned), "0", not unplanned)

    # Channel order from the west: per channel 25 data bits, valid, ready
    position = {p["name"]: p["shapes"][0][1] for p in signals if p["shapes"]}
    sequence = []
    for channel in range(32):
        sequence += [f"ch_data[{25 * channel + bit}]" for bit in range(25)]
        sequence += [f"ch_valid[{channel}]", f"ch_ready[{channel}]"]
    xs = [position.get(name) for name in sequence]
    ordered = None not in xs and all(a < b for a, b in zip(xs, xs[1:]))
    row("channel pins in channel order", "yes" if ordered else "no", "yes", ordered)

    # Scan chains
    chains = facts["chains"]
    complete = [c for c in chains if c["end"]]
    if chains:
        lengths = sorted(c["flops"] for c in complete)
        row("scan chains", len(complete), 8, len(complete) == 8 and len(chains) == 8)
        row("scan chain length", f"{lengths[0]} to {lengths[-1]}" if lengths else "-", "", True)
    else:
        row("scan chains", "not stitched", "8 once stitched", True)

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    row("MAX_ROUTING_LAYER", top, routing.get("top_layer"), top == routing.get("top_layer"))
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    limit = metals.index(routing.get("top_layer", "Metal5"))
    high_pins = [p["name"] for p in signals for s in p["shapes"] if metals.index(s[0]) > limit]
    row("signal pins above top layer", len(high_pins), "0", not high_pins)
    supply = sorted({s[0] for p in facts["ports"] if p["type"] in ("POWER", "GROUND") for s in p["shapes"]})
    want = routing.get("top_supply_layer")
    row("supply pin layers", " ".join(supply) or "none", want, supply == [want])
    row("grid layers", " ".join(facts["supply_layers"]), f"up to {want}",
        "TopMetal2" not in facts["supply_layers"])

    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/outline.mk", "flow/config.mk"])
    parser.add_argument("--limits", default="signoff/cursa_evb.limits.toml")
    parser.add_argument("--stage", choices=["placed", "final"], default="placed",
                        help="utilization band of the placed or the final database")
    parser.add_argument("--narrow", action="store_true",
                        help="narrow revision: outline NARROW_WIDTH, pin limit and strip of the base")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.odb, args.dump)
        return 0

    if not os.path.exists(args.odb):
        print(f"floorplan_check: {args.odb} not found")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        facts_path = os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__),
                   "--odb", args.odb, "--dump", facts_path]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode or not os.path.exists(facts_path):
            print(result.stdout)
            print("floorplan_check: the database could not be read")
            return 1
        with open(facts_path) as stream:
            facts = json.load(stream)

    rows = check(facts, read_settings(args.settings), read_routing_targets(args.limits), args.stage, args.narrow)
    widths = [max(len(r[i]) for r in rows + [("Item", "Measured", "Target", "")]) for i in range(3)]
    print(f"{'Item':<{widths[0]}}  {'Measured':>{widths[1]}}  {'Target':<{widths[2]}}  Result")
    for name, measured, target, verdict in rows:
        print(f"{name:<{widths[0]}}  {measured:>{widths[1]}}  {target:<{widths[2]}}  {verdict}")
    misses = sum(1 for r in rows if r[3] != "pass")
    print(f"floorplan_check: {'PASS' if not misses else f'FAIL ({misses} misses)'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
