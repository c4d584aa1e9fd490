#!/usr/bin/env python3
# Add an inverter without a load to the routed layout

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout_reader as layout  # noqa: E402

INVERTER = "INVx1_ASAP7_75t_R"
INSTANCE = "loadless_planted_inv"
NET = "loadless_planted_net"
FILLER = re.compile(r"^ *- (\S+) (FILLER(?:xp5)?_ASAP7_75t_(?:R|L|SL)) \+ SOURCE DIST "
                    r"\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;$", re.M)


def fail(text):
    sys.exit(f"plant_loadless_driver: {text}")


def section(content, name):
    start = re.search(rf"^{name} (\d+) ;\n", content, re.M)
    end = content.find(f"\nEND {name}\n")
    if not start or end < 0:
        fail(f"no {name} section")
    return start, end + 1


def main():
    if len(sys.argv) != 2:
        fail("usage: plant_loadless_driver.py DEF")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as text:
        content = text.read()
    if re.search(rf"^\s*- ({INSTANCE}|{NET}) ", content, re.M):
        fail(f"{path} already holds {INSTANCE}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    units = int(units.group(1))

    # Take the widths from the cell LEFs
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef = layout.Lef()
    for vt in ("R", "L", "SL"):
        lef.read(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    width = {name: round(macro["width"] * units) for name, macro in lef.macros.items()}

    # Pick the first signal net with a cell driver and loads, away from the ports
    nets_head, nets_end = section(content, "NETS")
    chosen = None
    first_line = re.compile(r"^    - (\S+)((?: \( \S+ \S+ \))+) \+ USE SIGNAL", re.M)
    for match in first_line.finditer(content[nets_head.end():nets_end]):
        pairs = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if len(pairs) >= 2 and all(inst != "PIN" for inst, _ in pairs):
            chosen = match
            break
    if chosen is None:
        fail("no signal net between cells found")
    net_name = chosen.group(1)
    anchor = re.findall(r"\( (\S+) \S+ \)", chosen.group(2))[0]

    # Find the anchor cell
    components_head, components_end = section(content, "COMPONENTS")
    components = content[components_head.end():components_end]
    placed = re.search(rf"^\s*- {re.escape(anchor)} \S+ .*?PLACED \( (-?\d+) (-?\d+) \)", components, re.M)
    if not placed:
        fail(f"{anchor} of net {net_name} is not placed")
    anchor_x, anchor_y = int(placed.group(1)), int(placed.group(2))

    # Collect runs of abutting fill cells in each row
    rows = {}
    for match in FILLER.finditer(components):
        rows.setdefault(int(match.group(4)), []).append(
            (int(match.group(3)), match.group(1), match.group(2), match.group(5), match.start(), match.end()))
    needed = width[INVERTER]
    best = None
    for y, cells in rows.items():
        cells.sort()
        run = []
        for cell in cells:
            if run and run[-1][0] + width[run[-1][2]] != cell[0]:
                run = []
            run.append(cell)
            covered = run[-1][0] + width[run[-1][2]] - run[0][0]
            while covered - width[run[0][2]] >= needed:
                covered -= width[run[0][2]]
                run.pop(0)
            if covered >= needed:
                distance = abs(run[0][0] - anchor_x) + abs(y - anchor_y)
                if best is None or distance < best[0]:
                    best = (distance, y, list(run), covered)
    if best is None:
        fail("no free run of fill cells wide enough for an inverter")
    _, y, run, covered = best
    x, orient = run[0][0], run[0][3]

    # Swap the fill cells for the inverter and fill what it leaves over
    spare = covered - needed
    half = width["FILLERxp5_ASAP7_75t_R"]
    if spare % half:
        fail(f"the run at ({x}, {y}) leaves {spare} units, not a whole number of sites")
    added = [f"    - {INSTANCE} {INVERTER} + PLACED ( {x} {y} ) {orient} ;\n"]
    added += [f"    - {INSTANCE}_fill_{index} FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED "
              f"( {x + needed + index * half} {y} ) {orient} ;\n" for index in range(spare // half)]
    for cell in sorted(run, key=lambda cell: -cell[4]):
        components = components[:cell[4]] + components[cell[5] + 1:]
    count = int(components_head.group(1)) - len(run) + len(added)

    # Put the inverter first, so that the check lists it among its first lines
    components = "".join(added) + components

    # Hang the inverter's input on the net and give its output a net of its own
    nets = content[nets_head.end():nets_end]
    line = chosen.start() + len(f"    - {net_name}")
    nets = nets[:line] + f" ( {INSTANCE} A )" + nets[line:]
    nets += f"    - {NET} ( {INSTANCE} Y ) + USE SIGNAL ;\n"
    net_count = int(nets_head.group(1)) + 1

    content = (content[:components_head.start()] + f"COMPONENTS {count} ;\n" + components
               + content[components_end:nets_head.start()] + f"NETS {net_count} ;\n" + nets + content[nets_end:])
    with open(path, "w") as out:
        out.write(content)
    removed = ", ".join(cell[1] for cell in run)
    print(f"plant_loadless_driver: {INSTANCE} ({INVERTER}) at ({x}, {y}) {orient} in place of {removed}, "
          f"input on net {net_name} beside {anchor}, output on {NET} without a load, in {path}")


if __name__ == "__main__":
    main()
