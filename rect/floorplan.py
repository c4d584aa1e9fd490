#!/usr/bin/env python3
# Floorplan of the rectangular foraker_ela

import json
import os
import sys

# The rectangle places its macro pairs as the L does, with the L's helpers
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import M4_PITCH, M5_OFFSET, M5_PITCH, pairs, place_row, scan_area, snap, tcl  # noqa: E402

UTILIZATION = 0.61
# Standard cells of the routed block without taps, endcaps and fill, measured on the first full pass of
# release 2.0. The width is sized from this area.
ROUTED_CELL_AREA = 12388.0
ROUTED_CELL_SOURCE = "release 2.0, run p1"

# Two macro rows of 84 um and the corridor between them
HEIGHT = 194.4
# The width moves in steps of 80 sites and 90 M5 pitches, so the utilization band stays wide.
WIDTH_STEP = 4.32
FRONT_END = 60.0

# Macro rows, west to east
TOP_ROW = [0, 1, 2, 3]
BOTTOM_ROW = [7, 6, 5, 4]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan.py QUERY.json PLAN.json PLAN.tcl")
    with open(sys.argv[1]) as text:
        query = json.load(text)

    # Size the width from the routed area at 61%, on the width step
    scan = scan_area(query)
    macro_area = sum(m["width"] * m["height"] for m in query["macros"])
    exact = (ROUTED_CELL_AREA + macro_area) / UTILIZATION / HEIGHT
    width = round(round(exact / WIDTH_STEP) * WIDTH_STEP, 3)
    core_area = width * HEIGHT
    print(f"floorplan: cells {scan:.0f} um2 after scan, {ROUTED_CELL_AREA:.0f} um2 routed "
          f"({ROUTED_CELL_SOURCE}), macros {macro_area:.0f} um2")
    print(f"floorplan: {exact:.2f} um at 61%, {width:.2f} x {HEIGHT:.2f} um on the {WIDTH_STEP} um step, "
          f"planned utilization {100 * (ROUTED_CELL_AREA + macro_area) / core_area:.2f}%")

    # Place the rows against the north and south edges, east of the front-end
    ports = pairs(query)
    macro_w = query["macros"][0]["width"]
    macro_h = query["macros"][0]["height"]
    top_y = snap(HEIGHT - macro_h, M4_PITCH)
    top, top_end, channel = place_row(ports, TOP_ROW, FRONT_END, top_y, macro_w)
    bottom, bottom_end, _ = place_row(ports, BOTTOM_ROW, FRONT_END, 0.0, macro_w)
    central_x = max(top_end, bottom_end)
    if top_y + macro_h > HEIGHT + 1e-6 or central_x > width - 30.0:
        sys.exit("floorplan: the macro rows do not fit the outline")

    channels = []
    for row in (top, bottom):
        for index in range(0, len(row), 2):
            left, right = row[index], row[index + 1]
            channels.append({"port": left["port"],
                             "box": [left["x"] + macro_w, left["y"], right["x"], left["y"] + macro_h]})

    # Report the corridor in two halves, west and east of the clock root
    middle = snap(width / 2, M5_PITCH, M5_OFFSET)
    regions = {
        "west_front_end": [[0, 0, FRONT_END, HEIGHT]],
        "corridor": [[FRONT_END, macro_h, middle, top_y], [middle, macro_h, central_x, top_y]],
        "central": [[central_x, 0, width, HEIGHT]],
        "channels": [c["box"] for c in channels],
    }
    plan = {
        "shape": "rect",
        "width": width, "height": HEIGHT, "arm": HEIGHT,
        "width_step": WIDTH_STEP,
        "die": [0, 0, width, 0, width, HEIGHT, 0, HEIGHT],
        "channel": channel,
        "front_end": FRONT_END,
        "central_x": central_x,
        "top_row_end": top_end,
        "clock_root_x": middle,
        "macros": top + bottom,
        "channels": channels,
        "regions": regions,
        "cell_area": round(scan, 1),
        "routed_cell_area": ROUTED_CELL_AREA,
        "macro_area": round(macro_area, 1),
        "core_area": round(core_area, 1),
    }
    with open(sys.argv[2], "w") as out:
        json.dump(plan, out, indent=1)
    with open(sys.argv[3], "w") as out:
        out.write(f"set plan {tcl(plan)}\n")
    print(f"floorplan: channel {channel} um, rows end at x {top_end} and {bottom_end} um, "
          f"central region from x {central_x} um")


if __name__ == "__main__":
    main()
