#!/usr/bin/env python3
# Floorplan picture of the routed block

import argparse
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, read_kit_lef, placed_size  # noqa: E402
from picture_view import save_picture  # noqa: E402

# Layer, fill colour, frame colour and dither pattern (0 solid, 1 hollow, 2 and up hatched)
STYLE = {
    "west_front_end": (0xdcefd4, 0x7fa870, 0),
    "top_logic_room": (0xf6efc8, 0xb0a060, 0),
    "corridor": (0xf4d9dc, 0xb07880, 0),
    "central": (0xe2dcf2, 0x8a7ab8, 0),
    "channels": (0xd6ecf2, 0x6aa0b0, 0),
    "cells": (0x3f5f83, 0x3f5f83, 3),
    "macro": (0xc9793a, 0x7a4218, 0),
    "die": (0x000000, 0x000000, 1),
    "pin_obs": (0x2e8b2e, 0x2e8b2e, 0),
    "pin_chan": (0xb03060, 0xb03060, 0),
    "pin_ring": (0x6a3dba, 0x6a3dba, 0),
    "pin_other": (0x555555, 0x555555, 0),
}

# Pins stand out of the edge by this much, so that they show at a small width
PIN_DEPTH_UM = 3.0


def pin_group(name):
    if name.startswith("obs"):
        return "pin_obs"
    if name.startswith("chan_"):
        return "pin_chan"
    if name.startswith("ring_") or name in ("clk_ring", "rst_ring_n"):
        return "pin_ring"
    return "pin_other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    print(f"floorplan_picture: reading {args.def_path}")
    design = Def(args.def_path)
    lef = read_kit_lef()
    with open(args.plan) as text:
        plan = json.load(text)
    units = design.units

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    # Draw the standard-cell regions of the plan
    for name, boxes in plan["regions"].items():
        if name not in STYLE:
            sys.exit(f"floorplan_picture: no style for region {name}")
        for x1, y1, x2, y2 in boxes:
            box(name, x1, y1, x2, y2)

    # Draw every placed cell, macros apart, without fill, taps and endcaps
    cells = 0
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in lef.macros:
            sys.exit(f"floorplan_picture: no LEF for {master}")
        width, height = lef.macros[master]["width"], lef.macros[master]["height"]
        width, height = placed_size(component["orient"], width, height)
        x, y = component["x"] / units, component["y"] / units
        layer = "macro" if master.startswith("fakeram") else "cells"
        box(layer, x, y, x + width, y + height)
        cells += layer == "cells"

    # Draw the L and the signal pins, pushed out of the edge
    points = [db.DPoint(x / units, y / units) for x, y in design.die]
    if len(points) == 2:
        (x1, y1), (x2, y2) = design.die
        points = [db.DPoint(x1 / units, y1 / units), db.DPoint(x2 / units, y1 / units),
                  db.DPoint(x2 / units, y2 / units), db.DPoint(x1 / units, y2 / units)]
    top.shapes(layers["die"]).insert(db.DPolygon(points))
    pins = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        x, y = pin["x"] / units, pin["y"] / units
        if x <= 0.5:
            box(pin_group(name), x - PIN_DEPTH_UM, y - 0.3, x, y + 0.3)
        elif y <= 0.5:
            box(pin_group(name), x - 0.3, y - PIN_DEPTH_UM, x + 0.3, y)
        elif abs(y - plan["arm"]) <= 0.5:
            box(pin_group(name), x - 0.3, y, x + 0.3, y + PIN_DEPTH_UM)
        elif abs(x - plan["width"] / 2) <= 0.5:
            box(pin_group(name), x, y - 0.3, x + PIN_DEPTH_UM, y + 0.3)
        else:
            box(pin_group(name), x - 0.3, y - 0.3, x + 0.3, y + 0.3)
        pins += 1
    print(f"floorplan_picture: {cells} cells, {len(plan['macros'])} macros, {pins} signal pins")

    # Render with the styles above on a white ground
    margin = PIN_DEPTH_UM + 2.0
    pixels_high = save_picture(layout, "floorplan", STYLE, (-margin, -margin, plan["width"] + margin,
                                                             plan["height"] + margin),
                               args.png, args.width,
                               layer_widths={name: 2 if name == "die" else 0 for name in STYLE}, texts=False)
    print(f"floorplan_picture: wrote {args.png}, {args.width} x {pixels_high} pixels")


if __name__ == "__main__":
    main()
