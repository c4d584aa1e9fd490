#!/usr/bin/env python3
# Picture of the cells that the grade's ECO changed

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
    "to L": (0x3f6fb0, 0x24467a, 0),
    "to SL": (0xe08020, 0x905010, 0),
    "upsized": (0x2e8b57, 0x1d5a38, 0),
    "added": (0xd03030, 0x801818, 0),
}
# Cells are a fraction of a micron wide, so each is drawn as a square of this size around its centre
MARK_UM = 2.4


def read_plan(path):
    """Swapped and upsized cells from the plan that the ECO applied."""
    swaps, resizes = {}, {}
    section = None
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("set eco_swap"):
                section = swaps
            elif line.startswith("set eco_resize"):
                section = resizes
            elif line.startswith("set "):
                section = None
            elif section is not None and line.startswith("{"):
                words = line.strip("{}").replace("{", " ").replace("}", " ").split()
                name = words[0].replace("\\", "")
                section[name] = words[-1]
    return swaps, resizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the grade's final DEF")
    parser.add_argument("--plan", required=True, help="the plan that the ECO applied")
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    swaps, resizes = read_plan(args.plan)
    if not swaps:
        sys.exit(f"grade_picture: no swaps in {args.plan}")
    print(f"grade_picture: {len(swaps)} swaps and {len(resizes)} resizes in {args.plan}")
    print(f"grade_picture: reading {args.def_path}")
    design = Def(args.def_path)
    lef = read_kit_lef()
    units = design.units
    plain = {name.replace("\\", ""): name for name in design.components}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("grade")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}
    points = [db.DPoint(x / units, y / units) for x, y in design.die]
    top.shapes(layers["die"]).insert(db.DPolygon(points))
    x1, y1 = min(point.x for point in points), min(point.y for point in points)
    x2, y2 = max(point.x for point in points), max(point.y for point in points)

    # Draw the macros, then each changed cell as a mark
    def box(name):
        component = design.components[name]
        macro = lef.macros[component["master"]]
        width, height = placed_size(component["orient"], macro["width"], macro["height"])
        x, y = component["x"] / units, component["y"] / units
        return x, y, x + width, y + height

    counts = dict.fromkeys(STYLE, 0)
    for name, component in design.components.items():
        if component["master"].startswith("fakeram"):
            top.shapes(layers["macros"]).insert(db.DBox(*box(name)))
    marks = [(name, "added") for name in design.components if name.startswith(args.prefix)]
    marks += [(name, "upsized") for name in resizes]
    marks += [(name, "to SL" if master.endswith("_SL") else "to L") for name, master in swaps.items()
              if name not in resizes]
    for name, kind in marks:
        if name not in plain:
            sys.exit(f"grade_picture: {name} of the plan is missing from the DEF")
        cx1, cy1, cx2, cy2 = box(plain[name])
        cx, cy = (cx1 + cx2) / 2, (cy1 + cy2) / 2
        top.shapes(layers[kind]).insert(db.DBox(cx - MARK_UM / 2, cy - MARK_UM / 2, cx + MARK_UM / 2,
                                                cy + MARK_UM / 2))
        counts[kind] += 1
    print("grade_picture: " + ", ".join(f"{kind} {counts[kind]}" for kind in ("to L", "to SL", "upsized", "added")))

    # Render on a white ground
    height = save_picture(layout, "grade", STYLE, (x1 - 2, y1 - 2, x2 + 2, y2 + 2), args.png, args.width)
    print(f"grade_picture: wrote {args.png}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
