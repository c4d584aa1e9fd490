#!/usr/bin/env python3
# Rectangular floorplan cases for the floorplan check

import json
import os
import sys

UNITS = 1000
HEIGHT = 194400
WIDTH_STEP = 4320
WIDTH = 11 * WIDTH_STEP
SITE = 54
ROW_HEIGHT = 270
MACRO_WIDTH = 16720
MACRO_HEIGHT = 84000
CHANNEL = 12000
CHAINS = 21
PIN_PITCH = 960
NOTE = "Written by tests/cases/floorplan_rect.py, do not edit"
OUTPUTS = ("scan_out[", "ring_out_", "chan_out_req[", "chan_in_ack[")


def plan():
    return {
        "note": NOTE,
        "shape": "rect",
        "width": WIDTH / UNITS, "height": HEIGHT / UNITS, "arm": HEIGHT / UNITS,
        "width_step": WIDTH_STEP / UNITS,
        "die": [0, 0, WIDTH / UNITS, 0, WIDTH / UNITS, HEIGHT / UNITS, 0, HEIGHT / UNITS],
        "regions": {"corridor": [[0, MACRO_HEIGHT / UNITS, WIDTH / UNITS, (HEIGHT - MACRO_HEIGHT) / UNITS]]},
    }


def chain_list():
    lines = [f"# {NOTE}", "# chain position instance edge clock"]
    for chain in range(CHAINS):
        clock = "clk_ring" if chain == CHAINS - 1 else "clk_la"
        lines.append(f"{chain} 0 flop_{chain} rise {clock}")
    return "\n".join(lines) + "\n"


def pin(name, layer, x, y, vertical):
    shape = "( -12 -100 ) ( 12 100 )" if vertical else "( -100 -12 ) ( 100 12 )"
    direction = "OUTPUT" if name.startswith(OUTPUTS) else "INPUT"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n"
            f"        + LAYER {layer} {shape}\n"
            f"        + PLACED ( {x} {y} ) N ;\n")


def layout(bad):
    width = 47000 if bad else WIDTH
    pins = []

    # Place clocks, resets and scan on the north edge
    north = [f"scan_in[{chain}]" for chain in range(CHAINS)]
    north[11:11] = ["clk_la", "clk_ring", "rst_la_n", "rst_ring_n", "scan_en"]
    north += [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for index, name in enumerate(north):
        pins.append((name, "M5", 480 + index * PIN_PITCH, HEIGHT - 100, True))

    # Place two pins of each port in its band on the west edge, port 0 at the top
    band = HEIGHT // 8
    for port in range(8):
        top = HEIGHT - port * band
        pins.append((f"obs{port}_valid", "M4", 100, top - 6000, False))
        pins.append((f"obs{port}_tag[0]", "M4", 100, top - 12000, False))

    # Place the handshakes of two channels on the south edge, each channel's four together
    names = [f"chan_{side}_{kind}[{channel}]" for channel in range(2) for side in ("in", "out")
             for kind in ("req", "ack")]
    for index, name in enumerate(names):
        pins.append((name, "M5", 2000 + index * PIN_PITCH, 100, True))

    # Place the ring on the east edge
    for index, name in enumerate(("ring_in_valid", "ring_in_data[0]", "ring_out_valid", "ring_out_data[0]")):
        pins.append((name, "M4", width - 100, 100000 + index * PIN_PITCH, False))

    # Plant the pin faults: a ring pin on the north edge and a port pin in the next port's band
    if bad:
        pins = [entry for entry in pins if entry[0] not in ("ring_in_valid", "obs3_valid")]
        pins.append(("ring_in_valid", "M5", 46000, HEIGHT - 100, True))
        pins.append(("obs3_valid", "M4", 100, HEIGHT - 2 * band - 6000, False))

    # Put one facing pair of macros against each of the north and south edges
    west_x = 1000
    east_x = west_x + MACRO_WIDTH + CHANNEL
    components = []
    for row, y in (("south", 0), ("north", HEIGHT - MACRO_HEIGHT)):
        components.append(f"    - ram_{row}_west fakeram_256x128 + FIXED ( {west_x} {y} ) FN ;")
        components.append(f"    - ram_{row}_east fakeram_256x128 + FIXED ( {east_x} {y} ) N ;")

    # Plant a macro away from both edges and a cell past the east edge
    if bad:
        components.append("    - ram_stray fakeram_256x128 + FIXED ( 20000 100000 ) N ;")
        components.append("    - stray INVx1_ASAP7_75t_R + PLACED ( 47500 89910 ) N ;")

    # Place one scan flop a chain in the corridor, two microns apart
    for chain in range(CHAINS):
        components.append(f"    - flop_{chain} SDFHx1_ASAP7_75t_R + PLACED ( {2000 + chain * 2000} 89910 ) N ;")

    # Connect the chains, the clocks and the scan enable
    nets = []
    for chain in range(CHAINS):
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( flop_{chain} SI ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( flop_{chain} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
    clocked = " ".join(f"( flop_{chain} CLK )" for chain in range(CHAINS - 1))
    nets.append(f"    - clk_la ( PIN clk_la ) {clocked} + USE SIGNAL ;")
    nets.append(f"    - clk_ring ( PIN clk_ring ) ( flop_{CHAINS - 1} CLK ) + USE SIGNAL ;")
    enables = " ".join(f"( flop_{chain} SE )" for chain in range(CHAINS))
    nets.append(f"    - scan_en ( PIN scan_en ) {enables} + USE SIGNAL ;")
    wired = {"clk_la", "clk_ring", "scan_en"} | {name for name in north if name.startswith("scan_")}
    for name, *_ in pins:
        if name not in wired:
            nets.append(f"    - {name} ( PIN {name} ) + USE SIGNAL ;")

    # Lay rows over the corridor, and plant one that runs past the east edge
    first_row = MACRO_HEIGHT // ROW_HEIGHT + 1
    last_row = (HEIGHT - MACRO_HEIGHT) // ROW_HEIGHT - 1
    rows = []
    for index in range(first_row, last_row + 1):
        orient = "N" if index % 2 == 0 else "FS"
        sites = width // SITE + (20 if bad and index == last_row else 0)
        rows.append(f"ROW ROW_{index} asap7sc7p5t 0 {index * ROW_HEIGHT} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")

    text = [f"# {NOTE}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN foraker_ela ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {width} {HEIGHT} ) ;"]
    text += rows
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"]
    text += [pin(*entry).rstrip("\n") for entry in pins]
    text += ["END PINS", f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return "\n".join(text) + "\n"


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    files = {
        "floorplan_rect.def": layout(bad=False),
        "floorplan_rect_bad.def": layout(bad=True),
        "floorplan_rect.json": json.dumps(plan(), indent=1) + "\n",
        "floorplan_rect_chains.txt": chain_list(),
    }
    for name, content in files.items():
        with open(os.path.join(folder, name), "w") as out:
            out.write(content)
        print(f"floorplan_rect: wrote {os.path.join(folder, name)}")


if __name__ == "__main__":
    main()
