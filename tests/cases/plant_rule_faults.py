#!/usr/bin/env python3
# Plant one violation of each manufacturability rule in a copy of a routed DEF

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout_reader as layout  # noqa: E402
import rule_report  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_rule_faults.py ROUTED.def COPY.def")
    source, copy = sys.argv[1:]
    if not os.path.exists(source):
        sys.exit(f"plant_rule_faults: {source} does not exist")
    lef = layout.read_kit_lef()
    design = layout.Def(source)
    links = layout.Connectivity(design, lef)
    with open(source) as text:
        content = text.read()

    # Run an M3 wire along a clock tree net, 3 um away from its pins
    nets = rule_report.tree_nets(links)
    target = None
    for name in sorted(nets):
        for layer, width, start, end, extension in design.nets[name]["wires"]:
            if layer in ("M5", "M6", "M7") and start != end:
                target = (name, start)
                break
        if target:
            break
    if target is None:
        sys.exit("plant_rule_faults: no routed clock tree net to plant on")
    name, (x, y) = target
    clock_wire = f"\n      NEW M3 ( {x} {y} ) ( {x} {y + 3 * design.units} )"
    print(f"plant_rule_faults: rule 1, an M3 wire on clock net {name} at ({x}, {y})")

    # Put an inverter against the east side of a padded cell
    counts = layout.signal_pin_counts(layout.kit_liberty_files())
    padded = sorted(n for n, c in design.components.items() if counts.get(c["master"], 0) >= 5
                    and c["status"] != "UNPLACED" and c["orient"] == "N")
    if not padded:
        sys.exit("plant_rule_faults: no padded cell in orientation N to plant beside")
    victim = padded[len(padded) // 2]
    box = design.instance_box(victim, lef)
    neighbour = f"    - planted_neighbour INVx1_ASAP7_75t_R + PLACED ( {box.x2} {box.y1} ) N ;\n"
    print(f"plant_rule_faults: rule 2, an inverter abutting {victim} on its east side")

    # Lay an M6 wire on a reserved track across the bottom arm
    axis, first, pitch, last = layout.reserved_grid(design, "M6", lef)
    outline = layout.Outline(design.die)
    track = first + pitch * ((outline.corner[1] - first) // (2 * pitch))
    track_net = (f"    - planted_track_wire + USE SIGNAL\n      + ROUTED M6 ( {outline.x_min + 1000} {track} ) "
                 f"( {outline.x_max - 1000} {track} ) ;\n")
    print(f"plant_rule_faults: rule 3, an M6 wire on the reserved track at y {track / design.units:.3f} um")

    # Write the copy
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r"\s.*?)(\s*;\s*\n)", re.S | re.M)
    nets_start = content.index("\nNETS ")
    match = pattern.search(content, nets_start)
    if match is None:
        sys.exit(f"plant_rule_faults: net {name} not found in the NETS section")
    content = content[:match.end(1)] + clock_wire + content[match.end(1):]
    content = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", content, flags=re.M)
    content = content.replace("END COMPONENTS", neighbour + "END COMPONENTS", 1)
    content = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", content, flags=re.M)
    content = content.replace("END NETS", track_net + "END NETS", 1)
    with open(copy, "w") as out:
        out.write(content)
    print(f"plant_rule_faults: wrote {copy}")


if __name__ == "__main__":
    main()
