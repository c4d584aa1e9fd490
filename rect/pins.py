#!/usr/bin/env python3
# Pin plan of the rectangular foraker_ela
#
# Pin order, as placed:
#   west edge, top to bottom: ports 0 to 7, each in its own eighth of the edge, and within a port
#     obs<p>_valid, obs<p>_tag[7..0], obs<p>_data[63..0]
#   south edge, below the central region, west to east: channel 0 to 15, each as
#     chan_in_req[c], chan_in_ack[c], chan_out_req[c], chan_out_ack[c]
#   east edge, bottom to top, around the corridor's height: ring_in_valid, ring_in_data[0..15],
#     then ring_out_valid, ring_out_data[0..15]
#   north edge: clk_la at the clock root with rst_la_n and scan_en beside it, clk_ring and
#     rst_ring_n over the central region; the scan pins start either side of the root and over the
#     central region, and placement moves each over the end of its chain

import json
import os
import re
import sys

# The pins follow the L's grid and strap clearances, with the L's helpers
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pins import (BAND_MARGIN, M4_OFFSET, M4_PITCH, M5_PITCH, PIN_LENGTH, PIN_WIDTH,  # noqa: E402
                  Edge, bit, snap)

RING_PITCH = 0.48
SCAN_PITCH = 4.8


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pins.py PLAN.json PINS_QUERY.json OUT.tcl")
    with open(sys.argv[1]) as text:
        plan = json.load(text)
    with open(sys.argv[2]) as text:
        query = json.load(text)
    ports = set(query["ports"])
    straps = [(low / 1000.0, high / 1000.0) for low, high in query["m5_straps"]]
    width, height = plan["width"], plan["height"]
    central = plan["central_x"]
    front_end = plan["front_end"]
    root = plan["clock_root_x"]
    corridor_bottom, corridor_top = plan["regions"]["corridor"][0][1], plan["regions"]["corridor"][0][3]
    places = {}

    def horizontal(name, x, y):
        places[name] = ("M4", x, snap(y, M4_PITCH, M4_OFFSET), PIN_LENGTH, PIN_WIDTH)

    def vertical(name, x, y):
        places[name] = ("M5", x, y, PIN_WIDTH, PIN_LENGTH)

    def named(pattern):
        return [p for p in ports if re.fullmatch(pattern, p)]

    # Observation ports on the west edge
    band = height / 8
    for port in range(8):
        top = height - port * band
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

    # Ring input and output on the east edge, centred on the corridor
    ring_in = named(r"ring_in_valid") + sorted(named(r"ring_in_data\[\d+\]"), key=bit)
    ring_out = named(r"ring_out_valid") + sorted(named(r"ring_out_data\[\d+\]"), key=bit)
    gap = 4 * RING_PITCH
    span = (len(ring_in) + len(ring_out) - 2) * RING_PITCH + gap
    y = (corridor_bottom + corridor_top) / 2 - span / 2
    for name in ring_in:
        horizontal(name, width - PIN_LENGTH / 2, y)
        y += RING_PITCH
    y += gap - RING_PITCH
    for name in ring_out:
        horizontal(name, width - PIN_LENGTH / 2, y)
        y += RING_PITCH

    # Clocks, resets and scan on the north edge
    north = Edge(straps)
    y = height - PIN_LENGTH / 2
    for name, x in (("rst_la_n", root - 1.0), ("clk_la", root), ("scan_en", root + 1.0)):
        if name in ports:
            vertical(name, north.free_x(x), y)
    chains = sorted(bit(p) for p in named(r"scan_in\[\d+\]"))
    for index, chain in enumerate(chains[:-1]):
        side = -1 if index % 2 == 0 else 1
        x = root + side * (3.0 + (index // 2) * SCAN_PITCH)
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            vertical(name, north.free_x(x), y)
            x += 0.48
    x = central + 2.0
    for name in ("clk_ring", "rst_ring_n", f"scan_in[{chains[-1]}]", f"scan_out[{chains[-1]}]"):
        if name in ports:
            vertical(name, north.free_x(x), y)
            x += 1.0

    missing = sorted(ports - set(places))
    if missing:
        sys.exit(f"pins: no place for {len(missing)} ports, such as {missing[:5]}")
    for name, (layer, px, py, _, _) in places.items():
        if not (0 <= px <= width and 0 <= py <= height):
            sys.exit(f"pins: {name} falls outside the outline at {px} {py}")

    with open(sys.argv[3], "w") as out:
        for name, (layer, px, py, size_x, size_y) in sorted(places.items()):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{px} {py}}} "
                      f"-pin_size {{{size_x} {size_y}}}\n")
    print(f"pins: placed {len(places)} pins")


if __name__ == "__main__":
    main()
