#!/usr/bin/env python3
# M6 and M7 use by region

import json
import sys

# Free tracks per micron: three of every four tracks of 0.064 um pitch
FREE_TRACKS_PER_UM = {"M6": 0.75 / 0.064, "M7": 0.75 / 0.064}
HORIZONTAL = {"M6"}


def read_guides(path):
    """Yield (layer, x1, y1, x2, y2) in microns for every guide box."""
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5 and fields[4] in FREE_TRACKS_PER_UM:
                x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
                yield fields[4], x1, y1, x2, y2


def overlap(low, high, start, end):
    return max(0.0, min(high, end) - max(low, start))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layer_usage.py PLAN.json GUIDES OUT.txt")
    with open(sys.argv[1]) as text:
        plan = json.load(text)
    guides = list(read_guides(sys.argv[2]))
    if not guides:
        sys.exit("layer_usage: no M6 or M7 guides read")

    # Split the corridor at the notch, since its east part is half as tall
    west, east = plan["regions"]["corridor"]
    regions = {"corridor_west": [west], "corridor_east": [east]}
    for row, name in ((plan["height"] - 1, "top_macro_row"), (1, "bottom_macro_row")):
        boxes = []
        for macro in plan["macros"]:
            if macro["y"] <= row <= macro["y"] + 84.0:
                boxes.append([macro["x"], macro["y"], macro["x"] + 16.72, macro["y"] + 84.0])
        regions[name] = boxes

    lines = [f"{'region':<18} {'layer':<5} {'used_um':>10} {'free_um':>10} {'use':>6}"]
    for name, boxes in regions.items():
        for layer, per_um in FREE_TRACKS_PER_UM.items():
            used = 0.0
            capacity = 0.0
            for x0, y0, x1, y1 in boxes:
                if layer in HORIZONTAL:
                    capacity += (y1 - y0) * per_um * (x1 - x0)
                else:
                    capacity += (x1 - x0) * per_um * (y1 - y0)
                for guide_layer, gx1, gy1, gx2, gy2 in guides:
                    if guide_layer != layer or overlap(gy1, gy2, y0, y1) <= 0 or overlap(gx1, gx2, x0, x1) <= 0:
                        continue
                    if layer in HORIZONTAL:
                        used += overlap(gx1, gx2, x0, x1)
                    else:
                        used += overlap(gy1, gy2, y0, y1)
            lines.append(f"{name:<18} {layer:<5} {used:10.0f} {capacity:10.0f} {100 * used / capacity:5.1f}%")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(f"layer_usage: {line}" for line in lines))


if __name__ == "__main__":
    main()
