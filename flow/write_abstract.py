#!/usr/bin/env python3
# LEF abstract of the L-shaped block

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_reader as layout  # noqa: E402

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
RESERVED_LAYERS = ("M6", "M7")
SUPPLY_LAYER = "M9"
PIN_LAYERS = {"west": "M4", "notch_vertical": "M4", "south": "M5", "notch_horizontal": "M5"}


def region_of(rects):
    region = db.Region()
    for rect in rects:
        region.insert(db.Box(int(rect.x1), int(rect.y1), int(rect.x2), int(rect.y2)))
    return region.merged()


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def main():
    parser = argparse.ArgumentParser(description="Write the block's LEF abstract from its routed DEF.")
    parser.add_argument("def_path")
    parser.add_argument("lef_path")
    parser.add_argument("--top", default="foraker_ela")
    parser.add_argument("--note", help="comment for the first line")
    args = parser.parse_args()

    print(f"write_abstract: reading {args.def_path}", flush=True)
    lef = layout.read_kit_lef()
    design = layout.Def(args.def_path)
    units = design.units
    outline = layout.Outline(design.die)
    if not outline.is_l:
        sys.exit("write_abstract: the die is not an L")
    x0, y0 = outline.x_min, outline.y_min
    corner_x, corner_y = outline.corner
    body = region_of([layout.Rect(x0, y0, outline.x_max, corner_y),
                      layout.Rect(x0, corner_y, corner_x, outline.y_max)])

    # Gather the signal pins and the supply straps
    pins = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["special"]:
            continue
        rects = design.pin_rects(name)
        if not rects:
            sys.exit(f"write_abstract: pin {name} is not placed")
        pins[name] = (pin["direction"], pin["use"], rects)
    supplies = {}
    for name, net in design.special.items():
        if net["use"] not in ("POWER", "GROUND"):
            continue
        straps = [(layer, rect) for layer, rect in design.wire_rects(net, lef) if layer == SUPPLY_LAYER]
        if not straps:
            sys.exit(f"write_abstract: supply {name} has no {SUPPLY_LAYER} straps for its pins")
        supplies[name] = (net["use"], straps)
    print(f"write_abstract: {len(pins)} signal pins, supplies {', '.join(sorted(supplies))} on {SUPPLY_LAYER}")

    # Block each layer over the L, clear of pins and of the reserved tracks
    obstructions = {}
    for name in BLOCKED_LAYERS:
        layer = lef.layers[name]
        spacing = round((layer["spacing"] or layer["width"]) * units)
        region = body.dup()
        keepout = []
        for direction, use, rects in pins.values():
            keepout += [rect.grown(spacing) for layer_name, rect in rects if layer_name == name]
        for use, straps in supplies.values():
            keepout += [rect.grown(spacing) for layer_name, rect in straps if layer_name == name]
        if name in RESERVED_LAYERS:
            axis, first, pitch, last = layout.reserved_grid(design, name, lef)
            half = round(layer["width"] * units) / 2 + spacing
            track = first
            while track <= last:
                if axis == "Y":
                    keepout.append(layout.Rect(x0, track - half, outline.x_max, track + half))
                else:
                    keepout.append(layout.Rect(track - half, y0, track + half, outline.y_max))
                track += pitch
        if keepout:
            region -= region_of(keepout)
        obstructions[name] = rectangles(region)

    # Write the abstract
    def um(value):
        return f"{value / units:.3f}"

    lines = [f"# {args.note}"] if args.note else []
    lines += ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", f"MACRO {args.top}",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {args.top} 0 0 ;",
             f"  SIZE {um(outline.x_max - x0)} BY {um(outline.y_max - y0)} ;"]
    for name in sorted(pins):
        direction, use, rects = pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer_name, rect in rects:
            lines += [f"      LAYER {layer_name} ;",
                      f"        RECT {um(rect.x1 - x0)} {um(rect.y1 - y0)} {um(rect.x2 - x0)} {um(rect.y2 - y0)} ;"]
        lines += ["    END", f"  END {name}"]
    for name in sorted(supplies):
        use, straps = supplies[name]
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        lines.append(f"      LAYER {SUPPLY_LAYER} ;")
        for layer_name, rect in straps:
            lines.append(f"        RECT {um(rect.x1 - x0)} {um(rect.y1 - y0)} {um(rect.x2 - x0)} {um(rect.y2 - y0)} ;")
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for name in BLOCKED_LAYERS:
        lines.append(f"    LAYER {name} ;")
        for box in obstructions[name]:
            lines.append(f"      RECT {um(box.left - x0)} {um(box.bottom - y0)} {um(box.right - x0)} {um(box.top - y0)} ;")
    lines += ["  END", f"END {args.top}", "", "END LIBRARY", ""]
    with open(args.lef_path, "w") as out:
        out.write("\n".join(lines))
    total = sum(len(boxes) for boxes in obstructions.values())
    print(f"write_abstract: wrote {args.lef_path} with {total} obstruction rectangles")

    # Read it back and check the notch and the reserved tracks
    check = layout.Lef()
    check.read(args.lef_path)
    macro = check.macros[args.top]
    scale = units
    faults = 0
    notch = layout.Rect(corner_x - x0, corner_y - y0, outline.x_max - x0, outline.y_max - y0)
    for name, rect in macro["obs"]:
        box = layout.Rect(rect.x1 * scale, rect.y1 * scale, rect.x2 * scale, rect.y2 * scale)
        if box.overlaps(notch):
            faults += 1
            print(f"write_abstract: {name} obstruction {box} lies in the notch")
        if name in RESERVED_LAYERS:
            axis, first, pitch, last = layout.reserved_grid(design, name, lef)
            half = round(lef.layers[name]["width"] * units) / 2
            low, high = (box.y1 + y0, box.y2 + y0) if axis == "Y" else (box.x1 + x0, box.x2 + x0)
            if layout.covers_track(low, high, first, pitch, last, half):
                faults += 1
                print(f"write_abstract: {name} obstruction {box} covers a reserved track")

    # Check that every signal pin lies on an edge of the L, on that edge's layer
    sides = {}
    for name in pins:
        for layer_name, rect in macro["pins"][name]["shapes"]:
            box = layout.Rect(rect.x1 * scale + x0, rect.y1 * scale + y0, rect.x2 * scale + x0, rect.y2 * scale + y0)
            edge = outline.edge_of(box, tolerance=2)
            if PIN_LAYERS.get(edge) != layer_name:
                faults += 1
                print(f"write_abstract: pin {name} on {layer_name} lies on the {edge or 'inside'} edge")
            sides[(edge, layer_name)] = sides.get((edge, layer_name), 0) + 1
    print("write_abstract: pin shapes by edge, " +
          ", ".join(f"{edge} {layer_name} {count}" for (edge, layer_name), count in sorted(sides.items(), key=str)))
    if faults:
        sys.exit(f"write_abstract: {faults} faults in the abstract")
    print("write_abstract: every pin is on its edge, and the notch and every reserved M6 and M7 track are free")


if __name__ == "__main__":
    main()
