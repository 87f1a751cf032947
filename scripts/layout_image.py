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

# Units and their colours, first match wins
UNITS = [
    (r"^u_group_0\.", 0x1f77b4), (r"^u_group_1\.", 0xff7f0e), (r"^u_group_2\.", 0x2ca02c),
    (r"^u_group_3\.", 0xd62728), (r"^u_group_4\.", 0x9467bd), (r"^u_group_5\.", 0x8c564b),
    (r"^u_group_6\.", 0xe377c2), (r"^u_group_7\.", 0x17becf),
    (r"^u_(region|root)", 0xbcbd22), (r"^u_(packer|readout_fifo)", 0x000000),
    (r"^u_trigger|^u_window_bus", 0x7f7f7f), (r"^u_(slow_control|counters|requests)", 0xaa0000),
]
OTHER = 0xc8c8c8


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
    patterns = [(re.compile(pattern), number + 10) for number, (pattern, _) in enumerate(UNITS)]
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
    for number, (_, colour) in enumerate(UNITS):
        style(number + 10, colour, True)
    style(3, 0x404040, True, 2)
    style(4, 0xff0000, True)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    die = facts["die"]
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
