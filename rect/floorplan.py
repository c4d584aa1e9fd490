#!/usr/bin/env python3
# Floorplan of the rectangular foraker_ela

import json
import math
import re
import sys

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
CHANNEL = 12.0
# Gap between back-to-back macros of neighbouring pairs. Their M1 to M4 obstructions are wide
# metal, which needs 0.072 um of spacing.
BACK_GAP = 0.3

M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012

# Macro rows, west to east
TOP_ROW = [0, 1, 2, 3]
BOTTOM_ROW = [7, 6, 5, 4]


def snap(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 3)


def scan_area(query):
    """Standard-cell area once every plain flop is a scan flop."""
    areas = query["master_area"]
    total = 0.0
    for master, count in query["cell_count"].items():
        area = areas[master]
        match = re.match(r"DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$", master)
        if match:
            twin = f"SDF{match.group(1)}x{match.group(2)}{match.group(3)}"
            area = areas.get(twin, area)
        total += count * area
    return total


def pairs(query):
    """Group the macros by the port number in their names, two to a port."""
    pattern = re.compile(query["port_pattern"])
    ports = {}
    for macro in query["macros"]:
        match = pattern.search(macro["name"])
        if not match:
            sys.exit(f"floorplan: no port number in {macro['name']}")
        ports.setdefault(int(match.group(1)), []).append(macro)
    for port, group in ports.items():
        if len(group) != 2:
            sys.exit(f"floorplan: port {port} has {len(group)} macros, not 2")
        group.sort(key=lambda m: m["name"])
    if sorted(ports) != sorted(TOP_ROW + BOTTOM_ROW):
        sys.exit(f"floorplan: ports {sorted(ports)} do not match the macro rows")
    return ports


def place_row(ports, order, x_start, y, width):
    """Mirrored macro west of each channel with pins east, plain macro east with pins west."""
    placed = []
    # Put both pin columns of a pair on M5 tracks, so the channel is an odd number of half pitches.
    left = snap(x_start + width, M5_PITCH, M5_OFFSET + 0.012) - width
    channel = snap(CHANNEL, M5_PITCH, M5_OFFSET + 0.012)
    pitch = math.ceil((2 * width + channel + BACK_GAP) / M5_PITCH - 1e-6) * M5_PITCH
    for index, port in enumerate(order):
        first, second = ports[port]
        x = round(left + index * pitch, 3)
        placed.append({"name": first["name"], "port": port, "x": x, "y": y, "orient": "MY"})
        placed.append({"name": second["name"], "port": port, "x": round(x + width + channel, 3),
                       "y": y, "orient": "R0"})
    end = round(left + len(order) * pitch, 3)
    return placed, end, round(channel, 3)


def tcl(value):
    """Write a value as a Tcl list or dict."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, str):
        return "{" + value + "}"
    return str(value)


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
