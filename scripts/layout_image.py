#!/usr/bin/env python3
# ============================================================================
# layout_image.py  Placement picture coloured by unit
# ============================================================================
#
# Run with the KLayout Python ($PYTHON_EXE):
#   layout_image.py --odb PLACED.odb --png runs/placed.png
# The instance boxes come from the floorplan check's database dump, run in
# openroad -python.

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Units, their colours and their names in the key, first match wins
UNITS = [
    (r"^u_group_0\.", 0x1f77b4, "group 0"), (r"^u_group_1\.", 0xff7f0e, "group 1"),
    (r"^u_group_2\.", 0x2ca02c, "group 2"), (r"^u_group_3\.", 0xd62728, "group 3"),
    (r"^u_group_4\.", 0x9467bd, "group 4"), (r"^u_group_5\.", 0x8c564b, "group 5"),
    (r"^u_group_6\.", 0xe377c2, "group 6"), (r"^u_group_7\.", 0x17becf, "group 7"),
    (r"^u_(region|root)", 0xbcbd22, "merge nodes"),
    (r"^u_(packer|readout_fifo)", 0x000000, "packer, FIFO control"),
    (r"^u_trigger|^u_window_bus", 0x7f7f7f, "trigger unit, window bus"),
    (r"^u_(slow_control|counters|requests)", 0xaa0000, "slow control, counters"),
]
OTHER = 0xc8c8c8
SRAM = 0x404040
PIN = 0xff0000


def facts_of(odb_path):
    here = os.path.dirname(os.path.abspath(__file__))
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-exit", os.path.join(here, "floorplan_check.py"),
                   "--odb", odb_path, "--dump", out]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            sys.exit("layout_image: database dump failed\n" + result.stdout[-2000:])
        with open(out) as handle:
            return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    facts = facts_of(args.odb)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cursa_evb")

    def shapes(index):
        return top.shapes(layout.layer(index, 0))

    def add_box(index, box):
        shapes(index).insert(db.DBox(*box))

    # Outline and core
    add_box(1, facts["die"])
    for blockage in facts.get("blockages", []):
        add_box(2, blockage)

    # Instances by unit
    patterns = [(re.compile(pattern), number + 10) for number, (pattern, _, _) in enumerate(UNITS)]
    for inst in facts["insts"]:
        if inst["block"]:
            add_box(3, inst["box"])
            continue
        layer = 9
        for pattern, index in patterns:
            if pattern.search(inst["name"]):
                layer = index
                break
        add_box(layer, inst["box"])

    for port in facts["ports"]:
        if port["type"] in ("POWER", "GROUND"):
            continue
        for shape in port["shapes"]:
            add_box(4, shape[1:])

    # Key below the outline, three entries a row: a swatch on the unit's layer
    # and its name on the text layer
    die = facts["die"]
    die_width = die[2] - die[0]
    entries = [(number + 10, name) for number, (_, _, name) in enumerate(UNITS)]
    entries += [(9, "other cells"), (3, "SRAM"), (4, "pins")]
    column_width = die_width / 3
    row_height = 0.045 * die_width
    swatch = 0.5 * row_height
    for position, (layer, name) in enumerate(entries):
        x = die[0] + (position % 3) * column_width
        y = die[1] - (position // 3 + 1) * row_height
        add_box(layer, (x, y, x + swatch, y + swatch))
        shapes(5).insert(db.DText(name, db.DTrans(x + 1.3 * swatch, y + 0.1 * swatch)))
    key_bottom = die[1] - ((len(entries) + 2) // 3) * row_height - 0.2 * row_height

    view = lay.LayoutView()
    view.load_layout_from = None
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "cursa_evb"

    def style(layer, colour, fill, dither=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.visible = True
        node.transparent = False
        if not fill:
            node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)

    style(1, 0x000000, False)
    style(2, 0xe8e8e8, True)
    style(9, OTHER, True)
    for number, (_, colour, _) in enumerate(UNITS):
        style(number + 10, colour, True)
    style(3, SRAM, True, 2)
    style(4, PIN, True)
    style(5, 0x000000, True)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(0.45 * row_height))
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    margin = 0.01 * die_width
    view.zoom_box(db.DBox(die[0] - margin, key_bottom, die[2] + margin, die[3] + margin))
    height = int(args.width * (die[3] + margin - key_bottom) / (die_width + 2 * margin))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
