#!/usr/bin/env python3
# Picture of the ECO's cells and wires

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_reader import Def, read_kit_lef, placed_size, strip_escapes  # noqa: E402
from picture_view import save_picture  # noqa: E402

# Layer, fill colour, frame colour and dither pattern (0 solid, 1 hollow, 2 and up hatched)
STYLE = {
    "cells": (0xd8d8d8, 0x9a9a9a, 1),
    "endpoints": (0x3f6fb0, 0x24467a, 0),
    "added": (0xd03030, 0x801818, 0),
    "M2": (0x2e8b57, 0x2e8b57, 0),
    "M3": (0xc08020, 0xc08020, 0),
    "M4": (0x7b3fb0, 0x7b3fb0, 0),
    "M5": (0x1f9fbf, 0x1f9fbf, 0),
    "M6": (0xb04a8a, 0xb04a8a, 0),
    "M7": (0x606060, 0x606060, 0),
}
MARGIN_UM = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--changes", required=True, help="report of eco/compare_routes.py")
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells")
    parser.add_argument("--endpoints", nargs="+", default=[], help="names of the reconnected registers")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read the nets that the ECO added or changed
    nets = set()
    section = None
    with open(args.changes) as text:
        for line in text:
            if not line.startswith(" "):
                section = line.split(":")[0]
            elif section in ("nets added", "nets with other pins or wires"):
                nets.add(line.split()[0])
    if not nets:
        sys.exit(f"eco_picture: no changed nets in {args.changes}")

    print(f"eco_picture: reading {args.def_path}")
    design = Def(args.def_path)
    lef = read_kit_lef()
    units = design.units

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}

    # Frame the added cells and the registers that they feed
    def outline(name):
        component = design.components[name]
        width, height = lef.macros[component["master"]]["width"], lef.macros[component["master"]]["height"]
        width, height = placed_size(component["orient"], width, height)
        x, y = component["x"] / units, component["y"] / units
        return x, y, x + width, y + height

    added = [name for name in design.components if name.startswith(args.prefix)]
    plain = {strip_escapes(name): name for name in design.components}
    endpoints = [plain[name] for name in args.endpoints if name in plain]
    if not added or len(endpoints) != len(args.endpoints):
        sys.exit("eco_picture: the added cells or the endpoints are missing from the DEF")
    boxes = [outline(name) for name in added + endpoints]
    x1 = min(box[0] for box in boxes) - MARGIN_UM
    y1 = min(box[1] for box in boxes) - MARGIN_UM
    x2 = max(box[2] for box in boxes) + MARGIN_UM
    y2 = max(box[3] for box in boxes) + MARGIN_UM

    # Draw the cells in the frame, then the changed wires above M1
    drawn = 0
    for name, component in design.components.items():
        if component["master"].startswith(("FILLER", "TAPCELL", "fakeram")) or component["x"] is None:
            continue
        cx1, cy1, cx2, cy2 = outline(name)
        if cx2 < x1 or cx1 > x2 or cy2 < y1 or cy1 > y2:
            continue
        layer = "added" if name in added else "endpoints" if name in endpoints else "cells"
        top.shapes(layers[layer]).insert(db.DBox(cx1, cy1, cx2, cy2))
        drawn += 1
    wires = 0
    for name in nets:
        for layer, _, start, end, _ in design.nets.get(name, {}).get("wires", []):
            if layer not in STYLE:
                continue
            path = db.DPath([db.DPoint(start[0] / units, start[1] / units),
                             db.DPoint(end[0] / units, end[1] / units)], 0.04)
            top.shapes(layers[layer]).insert(path)
            wires += 1
    print(f"eco_picture: {drawn} cells and {wires} wire segments of {len(nets)} nets in "
          f"({x1:.1f}, {y1:.1f}) to ({x2:.1f}, {y2:.1f}) um")

    # Render on a white ground
    height = save_picture(layout, "eco", STYLE, (x1, y1, x2, y2), args.png, args.width, texts=False)
    print(f"eco_picture: wrote {args.png}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
