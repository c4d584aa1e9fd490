#!/usr/bin/env python3
# Pin plan of foraker_ela
#
# Pin order, as placed:
#   west edge, top to bottom: ports 0 to 3 in the top arm, then 4 to 7 in the bottom arm, each in
#     its own quarter of the arm, and within a port obs<p>_valid, obs<p>_tag[7..0], obs<p>_data[63..0]
#   south edge, below the central region, west to east: channel 0 to 15, each as
#     chan_in_req[c], chan_in_ack[c], chan_out_req[c], chan_out_ack[c]
#   vertical notch edge, bottom to top from the inner corner: ring_in_valid, ring_in_data[0..15]
#   horizontal notch edge, west to east from the inner corner: clk_la, clk_ring, rst_la_n,
#     rst_ring_n, then scan_en, scan_in[0..], scan_out[0..], and ring_out_valid, ring_out_data[0..15]
#     above the central region

import json
import re
import sys

M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_LENGTH = 0.2
PIN_WIDTH = 0.024
# Least space from a pin to a wide M5 strap
STRAP_SPACE = 0.072
BAND_MARGIN = 1.0


def snap(value, pitch, offset):
    return round(round((value - offset) / pitch) * pitch + offset, 3)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


class Edge:
    def __init__(self, straps):
        self.straps = straps
        self.used = set()

    def free_x(self, x):
        """Nearest M5 track at or east of x that clears the straps and earlier pins."""
        x = snap(x, M5_PITCH, M5_OFFSET)
        while True:
            blocked = any(low - STRAP_SPACE < x + PIN_WIDTH / 2 and x - PIN_WIDTH / 2 < high + STRAP_SPACE
                          for low, high in self.straps)
            if not blocked and x not in self.used:
                self.used.add(x)
                return x
            x = round(x + M5_PITCH, 3)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pins.py PLAN.json PINS_QUERY.json OUT.tcl")
    with open(sys.argv[1]) as text:
        plan = json.load(text)
    with open(sys.argv[2]) as text:
        query = json.load(text)
    ports = set(query["ports"])
    straps = [(low / 1000.0, high / 1000.0) for low, high in query["m5_straps"]]
    width, height, arm = plan["width"], plan["height"], plan["arm"]
    central = plan["central_x"]
    places = {}

    def horizontal(name, x, y):
        places[name] = ("M4", x, snap(y, M4_PITCH, M4_OFFSET), PIN_LENGTH, PIN_WIDTH)

    def vertical(name, x, y):
        places[name] = ("M5", x, y, PIN_WIDTH, PIN_LENGTH)

    def named(pattern):
        return [p for p in ports if re.fullmatch(pattern, p)]

    # Observation ports on the west edge
    band = arm / 4
    for port in range(8):
        top = height - port * band if port < 4 else arm - (port - 4) * band
        pins = named(rf"obs{port}_valid")
        pins += sorted(named(rf"obs{port}_tag\[\d+\]"), key=bit, reverse=True)
        pins += sorted(named(rf"obs{port}_data\[\d+\]"), key=bit, reverse=True)
        step = (band - 2 * BAND_MARGIN) / max(1, len(pins) - 1)
        for index, name in enumerate(pins):
            horizontal(name, PIN_LENGTH / 2, top - BAND_MARGIN - index * step)

    # Channel handshakes on the south edge
    south = Edge(straps)
    slot = (width - central - 2 * BAND_MARGIN) / 16
    for channel in range(16):
        x = central + BAND_MARGIN + channel * slot
        for kind in ("chan_in_req", "chan_in_ack", "chan_out_req", "chan_out_ack"):
            name = f"{kind}[{channel}]"
            if name in ports:
                vertical(name, south.free_x(x), PIN_LENGTH / 2)
                x += 5 * M5_PITCH

    # Ring input on the vertical notch edge
    pins = named(r"ring_in_valid") + sorted(named(r"ring_in_data\[\d+\]"), key=bit)
    for index, name in enumerate(pins):
        horizontal(name, width / 2 - PIN_LENGTH / 2, arm + 2.0 + index * 0.48)

    # Clocks, resets, scan and ring output on the horizontal notch edge
    notch = Edge(straps)
    y = arm - PIN_LENGTH / 2
    x = width / 2 + 2.0
    for name in ("clk_la", "clk_ring", "rst_la_n", "rst_ring_n"):
        if name in ports:
            vertical(name, notch.free_x(x), y)
            x += 1.0
    x += 4.0
    pins = named(r"scan_en") + sorted(named(r"scan_in\[\d+\]"), key=bit) + sorted(named(r"scan_out\[\d+\]"), key=bit)
    for name in pins:
        vertical(name, notch.free_x(x), y)
        x += 0.96
    x = max(x + 4.0, central + BAND_MARGIN)
    pins = named(r"ring_out_valid") + sorted(named(r"ring_out_data\[\d+\]"), key=bit)
    for name in pins:
        vertical(name, notch.free_x(x), y)
        x += 0.96

    missing = sorted(ports - set(places))
    if missing:
        sys.exit(f"pins: no place for {len(missing)} ports, such as {missing[:5]}")
    for name, (layer, px, py, _, _) in places.items():
        inside = 0 <= px <= width and 0 <= py <= height and not (px > width / 2 and py > arm)
        if not inside:
            sys.exit(f"pins: {name} falls outside the outline at {px} {py}")

    with open(sys.argv[3], "w") as out:
        for name, (layer, px, py, size_x, size_y) in sorted(places.items()):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{px} {py}}} "
                      f"-pin_size {{{size_x} {size_y}}}\n")
    print(f"pins: placed {len(places)} pins")


if __name__ == "__main__":
    main()
