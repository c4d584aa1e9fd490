#!/usr/bin/env python3
# Picture of the cells that the read-status ECO changed

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_reader import Def, read_kit_lef, placed_size  # noqa: E402
from picture_view import save_picture  # noqa: E402

# Layer, fill colour, frame colour and dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (0xffffff, 0x404040, 1),
    "macros": (0xe0e0e0, 0x909090, 0),
    "removed": (0xb0b0b0, 0x606060, 0),
    "gates": (0x3f6fb0, 0x24467a, 0),
    "swapped": (0xe08020, 0x905010, 0),
    "hold buffers": (0xd03030, 0x801818, 0),
}
# Cells are a fraction of a micron wide, so each is drawn as a square of this size around its centre
MARK_UM = 0.8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start block")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--prefix", required=True, help="name prefix of the added gates and buffers")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    print(f"dr29_picture: reading {args.start} and {args.final}")
    start = Def(args.start)
    design = Def(args.final)
    lef = read_kit_lef()
    units = design.units

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dr29")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}
    points = [db.DPoint(x / units, y / units) for x, y in design.die]
    top.shapes(layers["die"]).insert(db.DPolygon(points))
    x1, y1 = min(point.x for point in points), min(point.y for point in points)
    x2, y2 = max(point.x for point in points), max(point.y for point in points)

    def box(layout_def, name):
        component = layout_def.components[name]
        macro = lef.macros[component["master"]]
        width, height = placed_size(component["orient"], macro["width"], macro["height"])
        x, y = component["x"] / units, component["y"] / units
        return x, y, x + width, y + height

    def is_fill(master):
        return master.startswith(("FILLER", "TAPCELL", "DECAP"))

    # Sort the cells: gone since the start, added by the ECO, or on another master
    # The edit adds no register, so an added register is a fault of the layout steps.
    marks = []
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith("fakeram"):
            top.shapes(layers["macros"]).insert(db.DBox(*box(design, name)))
        elif name not in start.components and not is_fill(master):
            if master.startswith(("SDF", "DFF")):
                sys.exit(f"dr29_picture: FAIL, {name} is an added register")
            if name.startswith((args.prefix + "hold_", args.prefix + "link_")):
                kind = "hold buffers"
            else:
                kind = "gates"
            marks.append((design, name, kind))
        elif name in start.components and start.components[name]["master"] != master and not is_fill(master):
            marks.append((design, name, "swapped"))
    for name, component in start.components.items():
        if name not in design.components and not is_fill(component["master"]):
            marks.append((start, name, "removed"))

    # Draw each as a mark, in the order of the legend
    counts = dict.fromkeys(STYLE, 0)
    for layout_def, name, kind in sorted(marks, key=lambda mark: list(STYLE).index(mark[2])):
        cx1, cy1, cx2, cy2 = box(layout_def, name)
        cx, cy = (cx1 + cx2) / 2, (cy1 + cy2) / 2
        top.shapes(layers[kind]).insert(db.DBox(cx - MARK_UM / 2, cy - MARK_UM / 2, cx + MARK_UM / 2, cy + MARK_UM / 2))
        counts[kind] += 1
    print("dr29_picture: " + ", ".join(f"{kind} {counts[kind]}" for kind in list(STYLE)[2:]))
    if not counts["gates"]:
        sys.exit("dr29_picture: FAIL, the DEFs show no added gate")

    # Render on a white ground
    height = save_picture(layout, "dr29", STYLE, (x1 - 2, y1 - 2, x2 + 2, y2 + 2), args.png, args.width)
    print(f"dr29_picture: wrote {args.png}, {args.width} x {height} pixels")

    # Draw the ring node again, around the added and removed gates
    near = [box(layout_def, name) for layout_def, name, kind in marks if kind in ("gates", "removed")]
    zx1, zy1 = min(item[0] for item in near) - 4, min(item[1] for item in near) - 4
    zx2, zy2 = max(item[2] for item in near) + 4, max(item[3] for item in near) + 4
    zoom = args.png.replace(".png", "_zoom.png")
    zoom_height = save_picture(layout, "dr29", STYLE, (zx1, zy1, zx2, zy2), zoom, args.width)
    print(f"dr29_picture: wrote {zoom}, {args.width} x {zoom_height} pixels")


if __name__ == "__main__":
    main()
