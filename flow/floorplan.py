#!/usr/bin/env python3
# Floorplan of foraker_ela

import json
import math
import re
import sys

UTILIZATION = 0.61
# Standard cells, taps and endcaps of the routed block in sign-off run s2, on the frozen netlist.
# The outline is sized from this measured area, and the scan netlist must stay within 2% of the
# area that s2 started from, or the figure no longer holds.
FINAL_CELL_AREA = 12247.8
FROZEN_SCAN_AREA = 11127.0
FROZEN_TOLERANCE = 0.02
FRONT_END = 60.0
CHANNEL = 12.0
# Gap between back-to-back macros of neighbouring pairs. Their M1 to M4 obstructions are wide
# metal, which needs 0.072 um of spacing, so abutted macros leave router markers between them.
BACK_GAP = 0.3

# Die and macro grids in microns. The height must hold whole row pairs in each arm
# and put the north macros' M4 pins on track, so it moves in steps of 2.16 um.
HEIGHT_STEP = 2.16
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012

# Macro rows, west to east
TOP_ROW = [0, 1]
BOTTOM_ROW = [7, 6, 5, 4, 3, 2]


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


def outline(query):
    scan = scan_area(query)
    if abs(scan / FROZEN_SCAN_AREA - 1.0) > FROZEN_TOLERANCE:
        sys.exit(f"floorplan: scan netlist area {scan:.0f} um2 is more than 2% from the frozen "
                 f"{FROZEN_SCAN_AREA:.0f} um2, so the measured final area does not apply")
    macros = sum(m["width"] * m["height"] for m in query["macros"])
    core = (FINAL_CELL_AREA + macros) / UTILIZATION
    height = snap(math.sqrt(core / 1.5), HEIGHT_STEP)
    return scan, macros, height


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

    cells, macro_area, height = outline(query)
    width = 2.0 * height
    arm = height / 2.0
    print(f"floorplan: cells {cells:.0f} um2 after scan, {FINAL_CELL_AREA:.0f} um2 routed, macros {macro_area:.0f} um2")
    print(f"floorplan: bounding box {width:.2f} x {height:.2f} um, arms {arm:.2f} um")

    ports = pairs(query)
    macro_w = query["macros"][0]["width"]
    macro_h = query["macros"][0]["height"]
    top_y = snap(height - macro_h, M4_PITCH)
    top, top_end, channel = place_row(ports, TOP_ROW, FRONT_END, top_y, macro_w)
    bottom, bottom_end, _ = place_row(ports, BOTTOM_ROW, FRONT_END, 0.0, macro_w)
    if top_y + macro_h > height + 1e-6 or bottom_end > width or top_end > width / 2:
        sys.exit("floorplan: the macro rows do not fit the outline")

    die = [0, 0, width, 0, width, arm, width / 2, arm, width / 2, height, 0, height]
    core_area = 1.5 * height * height
    print(f"floorplan: L-shaped core {core_area:.0f} um2, planned utilization "
          f"{(FINAL_CELL_AREA + macro_area) / core_area:.3f}")

    channels = []
    for row in (top, bottom):
        for index in range(0, len(row), 2):
            left, right = row[index], row[index + 1]
            channels.append({"port": left["port"],
                             "box": [left["x"] + macro_w, left["y"], right["x"], left["y"] + macro_h]})
    corridor_top = top_y
    regions = {
        "west_front_end": [[0, 0, FRONT_END, height]],
        "top_logic_room": [[top_end, arm, width / 2, height]],
        "corridor": [[FRONT_END, macro_h, width / 2, corridor_top], [width / 2, macro_h, bottom_end, arm]],
        "central": [[bottom_end, 0, width, arm]],
        "channels": [c["box"] for c in channels],
    }
    plan = {
        "width": round(width, 3), "height": round(height, 3), "arm": round(arm, 3),
        "die": [round(v, 3) for v in die],
        "channel": channel,
        "front_end": FRONT_END,
        "central_x": bottom_end,
        "top_row_end": top_end,
        "macros": top + bottom,
        "channels": channels,
        "regions": regions,
        "cell_area": round(cells, 1),
        "macro_area": round(macro_area, 1),
        "core_area": round(core_area, 1),
    }
    with open(sys.argv[2], "w") as out:
        json.dump(plan, out, indent=1)
    with open(sys.argv[3], "w") as out:
        out.write(f"set plan {tcl(plan)}\n")
    print(f"floorplan: channel {channel} um, central region from x {bottom_end} um")


if __name__ == "__main__":
    main()
