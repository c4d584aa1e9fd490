#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

# The plan's 61% over the L, counted as the block figures count it: cells and macros, without
# taps, endcaps and fill. Hold the placed design within 3 points of it: the tree and
# timing repair add two to four points after placement, and a core more than 5% larger
# than planned would lengthen the west-edge event paths that the fixed latency cannot absorb.
UTILIZATION_TARGET = 61.0
UTILIZATION_BAND = (58.0, 64.0)

CHAINS = {chain: "clk_la" for chain in range(20)}
CHAINS[20] = "clk_ring"
MAX_CHAIN_LENGTH = 1100

PIN_SIDES = [
    (r"obs\d_.*", "west"),
    (r"chan_(in|out)_(req|ack)\[\d+\]", "south"),
    (r"ring_in_.*", "notch_vertical"),
    (r"ring_out_.*", "notch_horizontal"),
    (r"clk_la|clk_ring|rst_la_n|rst_ring_n", "notch_horizontal"),
    (r"scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "notch_horizontal"),
]

# The rectangle keeps the ports on the west edge, port 0 at the top, and moves the ring to the east edge and
# the clocks, resets and scan to the north edge
RECT_PIN_SIDES = [
    (r"obs\d_.*", "west"),
    (r"chan_(in|out)_(req|ack)\[\d+\]", "south"),
    (r"ring_(in|out)_.*", "east"),
    (r"clk_la|clk_ring|rst_la_n|rst_ring_n", "north"),
    (r"scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "north"),
]
PORTS = 8
# A macro counts as placed against an edge within this distance of it
ROW_EDGE_TOLERANCE_UM = 0.5
# The power grid's shapes that end on the die edge reach up to 23 nm past it, half a rail or a via's
# enclosure, so the rectangle's bounds let metal overhang by this much
EDGE_OVERHANG_UM = 0.05

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_ONLY_LAYERS = {"M8", "M9", "V7", "V8", "Pad", "V9"}


class Report:
    def __init__(self):
        self.failures = []

    def line(self, text):
        print(f"check_floorplan: {text}", flush=True)

    def result(self, name, faults, summary):
        if faults:
            self.failures.append(name)
            self.line(f"{name}: FAIL, {summary}")
            for fault in faults[:10]:
                self.line(f"  {fault}")
            if len(faults) > 10:
                self.line(f"  and {len(faults) - 10} more")
        else:
            self.line(f"{name}: ok, {summary}")


def microns(value, design):
    return value / design.units


class Rectangle:
    """The rectangular outline, with its edges named as the pin plan names them."""

    def __init__(self, die):
        xs = [p[0] for p in die]
        ys = [p[1] for p in die]
        self.x_min, self.x_max, self.y_min, self.y_max = min(xs), max(xs), min(ys), max(ys)
        corners = {(self.x_min, self.y_min), (self.x_max, self.y_min), (self.x_max, self.y_max),
                   (self.x_min, self.y_max)}
        self.is_rect = len(die) == 4 and set(die) == corners

    def box(self):
        return layout.Rect(self.x_min, self.y_min, self.x_max, self.y_max)

    def polygon(self):
        return [(self.x_min, self.y_min), (self.x_max, self.y_min), (self.x_max, self.y_max),
                (self.x_min, self.y_max)]

    def edge_of(self, rect, tolerance):
        """Name the edge that a pin shape lies on, or None."""
        edges = (
            ("west", abs(rect.x1 - self.x_min) <= tolerance),
            ("south", abs(rect.y1 - self.y_min) <= tolerance),
            ("east", abs(rect.x2 - self.x_max) <= tolerance),
            ("north", abs(rect.y2 - self.y_max) <= tolerance),
        )
        for name, hit in edges:
            if hit:
                return name
        return None


def check_outline(design, plan, report):
    outline = layout.Outline(design.die)
    faults = []
    width = microns(outline.x_max - outline.x_min, design)
    height = microns(outline.y_max - outline.y_min, design)
    if not outline.is_l:
        faults.append(f"the die area has {len(design.die)} corners, not the six of an L")
    if abs(width - 2 * height) > 0.01 * width:
        faults.append(f"bounding box {width:.2f} x {height:.2f} um is not twice as wide as tall")
    corner_x = microns(outline.corner[0] - outline.x_min, design)
    corner_y = microns(outline.corner[1] - outline.y_min, design)
    if abs(corner_x - width / 2) > 1.0 or abs(corner_y - height / 2) > 1.0:
        faults.append(f"inner corner at ({corner_x:.2f}, {corner_y:.2f}) um does not cut the northeast quarter")
    if plan:
        for key, value in (("width", width), ("height", height)):
            if abs(plan[key] - value) > 0.01:
                faults.append(f"{key} {value:.3f} um differs from the floorplan plan's {plan[key]}")
    report.result("outline", faults, f"bounding box {width:.2f} x {height:.2f} um, "
                  f"inner corner at ({corner_x:.2f}, {corner_y:.2f}) um")
    return outline


def check_rect_outline(design, plan, report):
    outline = Rectangle(design.die)
    faults = []
    width = microns(outline.x_max - outline.x_min, design)
    height = microns(outline.y_max - outline.y_min, design)
    step = plan["width_step"]
    steps = round(width / step)
    if not outline.is_rect:
        faults.append(f"the die area has {len(design.die)} corners, not the four of a rectangle")
    if abs(steps * step - width) > 0.001:
        faults.append(f"width {width:.3f} um is not a whole number of {step:g} um steps")
    for key, value in (("width", width), ("height", height)):
        if abs(plan[key] - value) > 0.01:
            faults.append(f"{key} {value:.3f} um differs from the floorplan plan's {plan[key]}")
    if abs(plan.get("arm", 0) - plan["height"]) > 0.01:
        faults.append(f"the floorplan plan's arm {plan.get('arm')} is not its height {plan['height']}")
    report.result("outline", faults, f"rectangle {width:.2f} x {height:.2f} um, width step {step:g} um")
    return outline


def core_polygon(design, outline):
    """The L shrunk by the margin that the rows keep from the die."""
    if not design.rows:
        return outline.polygon()
    margin_x = min(row["x"] for row in design.rows) - outline.x_min
    margin_y = min(row["y"] for row in design.rows) - outline.y_min
    margin = max(0, min(margin_x, margin_y))
    return layout.inset(outline.polygon(), margin) if margin else outline.polygon()


def check_utilization(design, lef, outline, plan, report, width_step=None):
    core = core_polygon(design, outline)
    core_area = layout.polygon_area(core) / design.units ** 2
    cell_area = 0.0
    macro_area = 0.0
    tap_area = 0.0
    taps = 0
    for component in design.components.values():
        macro = lef.macros[component["master"]]
        area = macro["width"] * macro["height"]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif macro["class"].startswith(("CORE WELLTAP", "ENDCAP")):
            tap_area += area
            taps += 1
        elif not macro["class"].startswith("CORE SPACER"):
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    with_taps = 100 * (cell_area + tap_area + macro_area) / core_area
    if width_step is None:
        low, high = UTILIZATION_BAND
        faults = []
        if not low <= utilization <= high:
            faults.append(f"utilization {utilization:.2f}% is outside {low:.0f} to {high:.0f}% "
                          f"(target {UTILIZATION_TARGET:.0f}%)")
        report.result("utilization", faults, f"{utilization:.2f}% over the L-shaped core without taps and "
                      f"endcaps, the measure of the {UTILIZATION_TARGET:.0f}% target (cells {cell_area:.0f} um2, "
                      f"macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    else:
        check_step_band(design, core, core_area, cell_area + macro_area, width_step, report)
        report.line(f"  cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    if taps:
        report.line(f"  {with_taps:.2f}% with the {taps} taps and endcaps ({tap_area:.0f} um2), "
                    f"which add {with_taps - utilization:.2f} points")

    # Report region densities for the record
    if plan and "regions" in plan:
        boxes = []
        for name, rects in plan["regions"].items():
            for rect in rects:
                boxes.append((name, layout.Rect(*[v * design.units for v in rect])))
        used = {name: 0.0 for name in plan["regions"]}
        for name, component in design.components.items():
            macro = lef.macros[component["master"]]
            if not macro["class"].startswith("CORE") or macro["class"].startswith("CORE SPACER"):
                continue
            box = design.instance_box(name, lef)
            x = (box.x1 + box.x2) / 2
            y = (box.y1 + box.y2) / 2
            for region, rect in boxes:
                if rect.x1 <= x < rect.x2 and rect.y1 <= y < rect.y2:
                    used[region] += macro["width"] * macro["height"]
                    break
        for region, rects in plan["regions"].items():
            area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
            if area > 0:
                report.line(f"  region {region}: density {100 * used[region] / area:.1f}% of {area:.0f} um2")


def check_step_band(design, core, core_area, used, width_step, report):
    """Hold a rectangle's utilization below the band that one width step gives.

    The band is half a step either side of the target, at the fixed height, as the block figures judge the
    routed block. The tree and timing repair only add cells after placement, so a placed design above the
    band's top has outgrown its outline already. Below the band it may lie as far as the L's lower bound.
    """
    core_height = (max(y for _, y in core) - min(y for _, y in core)) / design.units
    step_area = width_step * core_height
    utilization = 100 * used / core_area
    narrower = 100 * used / (core_area - step_area)
    wider = 100 * used / (core_area + step_area)
    low = UTILIZATION_TARGET - (narrower - utilization) / 2
    high = UTILIZATION_TARGET + (utilization - wider) / 2
    faults = []
    if utilization > high:
        faults.append(f"utilization {utilization:.2f}% is above {high:.2f}%, the top of the band, so the next "
                      f"wider outline comes nearer {UTILIZATION_TARGET:.0f}%")
    elif utilization < UTILIZATION_BAND[0]:
        faults.append(f"utilization {utilization:.2f}% is below {UTILIZATION_BAND[0]:.0f}%, more than the tree "
                      f"and repair add")
    report.result("utilization", faults, f"{utilization:.2f}% over the rectangular core without taps and "
                  f"endcaps, the measure of the {UTILIZATION_TARGET:.0f}% target")
    report.line(f"  one {width_step:g} um step in width gives {narrower:.2f}% narrower and {wider:.2f}% wider, "
                f"so the routed block's band is {low:.2f} to {high:.2f}%")


def check_bounds(design, lef, outline, padded, report):
    """Keep instances, rows, signal pins and wires within the rectangle."""
    faults = []
    die = outline.box()
    for name, component in design.components.items():
        if component["status"] == "UNPLACED":
            continue
        if not design.instance_box(name, lef).inside(die):
            faults.append(f"{name} ({component['master']}) reaches outside the die")
    for row in design.rows:
        site_width, site_height = lef.sites[row["site"]]
        box = layout.Rect(row["x"], row["y"], row["x"] + max(1, row["count"]) * row["step"],
                          row["y"] + round(site_height * design.units))
        if not box.inside(die):
            faults.append(f"row {row['name']} reaches outside the die")
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["special"]:
            continue
        for layer, rect in design.pin_rects(name):
            if not rect.inside(die):
                faults.append(f"pin {name} reaches outside the die")

    # Let wires reach a little past the edge, as the rails, straps and vias that end on it do
    wires = 0
    reach = die.grown(EDGE_OVERHANG_UM * design.units)
    for table in (design.nets, design.special):
        for net_name, net in table.items():
            for layer, rect in design.wire_rects(net, lef):
                wires += 1
                if not rect.inside(reach):
                    faults.append(f"net {net_name} has {layer} metal outside the die at {rect}")
                    break
    report.result("bounds", faults, f"{len(design.components)} instances, {len(design.rows)} rows, "
                  f"{len(design.pins)} pins and {wires} wire shapes read")

    site_width = round(lef.sites["asap7sc7p5t"][0] * design.units)
    checked, faults = layout.padding_faults(design, lef, padded, site_width)
    report.result("padding", [f"{name} ({master}) touches {other} on its {side}"
                              for name, master, side, other in faults],
                  f"{checked} cells with five or more signal pins, {len(faults)} without a free site beside them")


def check_keepouts(design, lef, outline, padded, report):
    faults = []
    notch = outline.notch
    for name, component in design.components.items():
        if component["status"] == "UNPLACED":
            continue
        if design.instance_box(name, lef).overlaps(notch):
            faults.append(f"{name} ({component['master']}) lies in the notch")
    for row in design.rows:
        site_width, site_height = lef.sites[row["site"]]
        box = layout.Rect(row["x"], row["y"], row["x"] + max(1, row["count"]) * row["step"],
                          row["y"] + round(site_height * design.units))
        if box.overlaps(notch):
            faults.append(f"row {row['name']} reaches into the notch")
    for name in design.pins:
        for layer, rect in design.pin_rects(name):
            if rect.overlaps(notch):
                faults.append(f"pin {name} lies in the notch")
    wires = 0
    for table in (design.nets, design.special):
        for net_name, net in table.items():
            for layer, rect in design.wire_rects(net, lef):
                wires += 1
                if rect.overlaps(notch):
                    faults.append(f"net {net_name} has {layer} metal in the notch at {rect}")
                    break
    report.result("notch", faults, f"notch {microns(notch.x2 - notch.x1, design):.2f} x "
                  f"{microns(notch.y2 - notch.y1, design):.2f} um, {wires} wire shapes read")

    site_width = round(lef.sites["asap7sc7p5t"][0] * design.units)
    checked, faults = layout.padding_faults(design, lef, padded, site_width)
    report.result("padding", [f"{name} ({master}) touches {other} on its {side}"
                              for name, master, side, other in faults],
                  f"{checked} cells with five or more signal pins, {len(faults)} without a free site beside them")


def check_pins(design, outline, report):
    faults = []
    sides = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["special"]:
            continue
        rects = design.pin_rects(name)
        if not rects:
            faults.append(f"{name} is not placed")
            continue
        edge = outline.edge_of(rects[0][1], tolerance=2)
        sides[name] = (edge, rects[0][1])
        expected = None
        for pattern, side in PIN_SIDES:
            if re.fullmatch(pattern, name):
                expected = side
                break
        if expected is None:
            faults.append(f"{name} has no planned side")
        elif edge != expected:
            faults.append(f"{name} is on the {edge or 'inside'} edge, not the {expected}")

    # Keep each port's and each channel's pins together, in order
    west = sorted((n for n, (e, _) in sides.items() if e == "west"), key=lambda n: -sides[n][1].y1)
    order = [int(re.match(r"obs(\d)", n).group(1)) for n in west if re.match(r"obs\d", n)]
    runs = [p for index, p in enumerate(order) if index == 0 or p != order[index - 1]]
    if runs != sorted(runs) or len(runs) != len(set(runs)):
        faults.append(f"observation ports run {runs} from top to bottom, not 0 to 7 each in one band")
    south = sorted((n for n, (e, _) in sides.items() if e == "south"), key=lambda n: sides[n][1].x1)
    channels = [int(re.search(r"\[(\d+)\]", n).group(1)) for n in south if n.startswith("chan_")]
    runs = [c for index, c in enumerate(channels) if index == 0 or c != channels[index - 1]]
    if len(runs) != len(set(runs)):
        faults.append("the four pins of a channel are not together on the south edge")

    corner_x, corner_y = outline.corner
    near = []
    for name in ("clk_la", "clk_ring", "rst_la_n", "rst_ring_n"):
        if name in sides:
            rect = sides[name][1]
            near.append(f"{name} {microns(abs(rect.x1 - corner_x) + abs(rect.y2 - corner_y), design):.1f} um")
    report.result("pins", faults, f"{len(sides)} signal pins read; "
                  f"from the inner corner: {', '.join(near)}")


def check_rect_pins(design, outline, report):
    faults = []
    sides = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["special"]:
            continue
        rects = design.pin_rects(name)
        if not rects:
            faults.append(f"{name} is not placed")
            continue
        edge = outline.edge_of(rects[0][1], tolerance=2)
        sides[name] = (edge, rects[0][1])
        expected = None
        for pattern, side in RECT_PIN_SIDES:
            if re.fullmatch(pattern, name):
                expected = side
                break
        if expected is None:
            faults.append(f"{name} has no planned side")
        elif edge != expected:
            faults.append(f"{name} is on the {edge or 'inside'} edge, not the {expected}")

    # Keep each port's pins in its own band, port 0 at the top
    band = (outline.y_max - outline.y_min) / PORTS
    for name, (edge, rect) in sides.items():
        match = re.match(r"obs(\d)_", name)
        if edge != "west" or not match:
            continue
        port = int(match.group(1))
        top = outline.y_max - port * band
        if rect.y1 < top - band or rect.y2 > top:
            faults.append(f"{name} lies outside the band of port {port}, {microns(top - band, design):.2f} to "
                          f"{microns(top, design):.2f} um")

    # Keep each channel's four pins together
    south = sorted((n for n, (e, _) in sides.items() if e == "south"), key=lambda n: sides[n][1].x1)
    channels = [int(re.search(r"\[(\d+)\]", n).group(1)) for n in south if n.startswith("chan_")]
    runs = [c for index, c in enumerate(channels) if index == 0 or c != channels[index - 1]]
    if len(runs) != len(set(runs)):
        faults.append("the four pins of a channel are not together on the south edge")

    near = []
    for name in ("clk_la", "clk_ring", "rst_la_n", "rst_ring_n"):
        if name in sides:
            rect = sides[name][1]
            near.append(f"{name} {microns((rect.x1 + rect.x2) / 2 - outline.x_min, design):.1f} um")
    report.result("pins", faults, f"{len(sides)} signal pins read, port bands of {microns(band, design):.2f} um; "
                  f"from the west edge: {', '.join(near)}")


def check_macros(design, lef, report, outline=None):
    east_facing = {"FN", "S"}
    west_facing = {"N", "FS"}
    macros = []
    faults = []
    for name, component in design.components.items():
        macro = lef.macros[component["master"]]
        if not macro["class"].startswith("BLOCK"):
            continue
        box = design.instance_box(name, lef)
        orient = component["orient"]
        if orient in east_facing:
            facing = "east"
        elif orient in west_facing:
            facing = "west"
        else:
            facing = None
            faults.append(f"{name} is turned {orient}, so its pins face neither east nor west")
        macros.append((name, box, facing))
    gaps = []
    paired = set()
    for name, box, facing in macros:
        if facing != "east":
            continue
        partner = None
        for other, other_box, other_facing in macros:
            if other_facing != "west" or other in paired:
                continue
            overlap = min(box.y2, other_box.y2) - max(box.y1, other_box.y1)
            gap = other_box.x1 - box.x2
            if overlap >= 0.9 * (box.y2 - box.y1) and 0 < gap <= 20 * design.units:
                if partner is None or gap < partner[1]:
                    partner = (other, gap)
        if partner is None:
            faults.append(f"{name} faces east with no macro facing it across a channel")
            continue
        paired.update((name, partner[0]))
        gaps.append(microns(partner[1], design))
    for name, box, facing in macros:
        if facing == "west" and name not in paired:
            faults.append(f"{name} faces west with no macro facing it across a channel")
    summary = f"{len(macros)} macros in {len(gaps)} facing pairs"
    if gaps:
        summary += f", channels {min(gaps):.2f} to {max(gaps):.2f} um"

    # Hold a rectangle's macros to two rows, one against the north edge and one against the south
    if outline is not None:
        tolerance = ROW_EDGE_TOLERANCE_UM * design.units
        rows = {"north": 0, "south": 0}
        for name, box, facing in macros:
            if abs(box.y2 - outline.y_max) <= tolerance:
                rows["north"] += 1
            elif abs(box.y1 - outline.y_min) <= tolerance:
                rows["south"] += 1
            else:
                faults.append(f"{name} is against neither the north nor the south edge")
        for row, count in rows.items():
            if macros and not count:
                faults.append(f"no macro is against the {row} edge")
        summary += f", {rows['north']} against the north edge and {rows['south']} against the south"
    report.result("macros", faults, summary)


def read_chain_list(path):
    chains = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            chain, position, inst, edge, clock = words[:5]
            chains.setdefault(int(chain), []).append((int(position), inst, edge, clock))
    return {chain: [entry[1:] for entry in sorted(entries)] for chain, entries in chains.items()}


def check_chains(design, lef, chain_path, report):
    faults = []
    links = layout.Connectivity(design, lef)
    names = {layout.strip_escapes(name): name for name in design.components}
    listed = read_chain_list(chain_path)
    scan_flops = {name for name, c in design.components.items() if re.match(r"SDF[HL]x", c["master"])}

    if sorted(listed) != sorted(CHAINS):
        faults.append(f"the chain list has chains {sorted(listed)}, not 0 to 20")

    # Walk each chain back from its scan_out pin
    seen = set()
    lengths = {}
    for chain, clock in sorted(CHAINS.items()):
        out_net = design.pins.get(f"scan_out[{chain}]", {}).get("net")
        if out_net is None:
            faults.append(f"scan_out[{chain}] is not on a net")
            continue
        walked = []
        driver = links.driver.get(out_net)
        if driver and driver[0] != "PIN" and layout.is_repeater(links.master(driver[0])):
            driver = links.source(driver[0], "A")
        while driver and driver[0] != "PIN":
            inst = driver[0]
            if inst not in scan_flops or inst in walked:
                faults.append(f"chain {chain} passes {inst} ({links.master(inst)}), not a scan flop")
                break
            walked.append(inst)
            driver = links.source(inst, "SI")
        else:
            if not driver or driver[1] != f"scan_in[{chain}]":
                faults.append(f"chain {chain} does not start at scan_in[{chain}]")
        walked.reverse()
        seen.update(walked)
        lengths[chain] = len(walked)

        # Judge length, clock and edge order
        if len(walked) > MAX_CHAIN_LENGTH:
            faults.append(f"chain {chain} holds {len(walked)} flops, over {MAX_CHAIN_LENGTH}")
        edges = []
        for inst in walked:
            root, inverted = links.clock_root(inst)
            if root != clock:
                faults.append(f"chain {chain} ({clock}) holds {inst} clocked from {root}")
                break
            falling = links.master(inst).startswith("SDFL") != inverted
            edges.append(falling)
        if True in edges and False in edges and edges.index(False) < len(edges) - edges[::-1].index(True) - 1:
            faults.append(f"chain {chain} has a falling-edge flop after a rising-edge one")

        # Compare with the chain list
        expected = [names.get(entry[0], entry[0]) for entry in listed.get(chain, [])]
        if expected != walked:
            faults.append(f"chain {chain} in the layout differs from the chain list "
                          f"({len(walked)} flops against {len(expected)} listed)")

    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    la_lengths = [lengths[c] for c in CHAINS if CHAINS[c] == "clk_la" and c in lengths]
    if la_lengths and max(la_lengths) - min(la_lengths) > 1:
        faults.append(f"clk_la chains run from {min(la_lengths)} to {max(la_lengths)} flops, not balanced")

    # Trace every scan enable to scan_en
    stray = []
    for name, component in design.components.items():
        if re.match(r"(SDF[HL]x|ICG)", component["master"]):
            source = links.source(name, "SE")
            if source != ("PIN", "scan_en"):
                stray.append(name)
    if stray:
        faults.append(f"{len(stray)} SE pins are not driven from scan_en, such as {stray[0]}")

    summary = f"{len(lengths)} chains, {len(seen)} scan flops"
    if la_lengths:
        summary += f", clk_la chains {min(la_lengths)} to {max(la_lengths)}, clk_ring chain {lengths.get(20, 0)}"
    report.result("chains", faults, summary)


def flow_layer_settings(root):
    """Top routing layers named in the flow's scripts and make files."""
    found = []
    patterns = [
        re.compile(r"-(?:signal|clock)\s+\{?\w+-(\w+)"),
        re.compile(r"-top_routing_layer\s+(\S+)"),
        re.compile(r"(?:MAX_ROUTING_LAYER|MAX_CLK_ROUTING_LAYER)\s*\??[:+]?=\s*(\S+)"),
    ]
    for path in sorted(glob.glob(os.path.join(root, "flow", "*.tcl")) + glob.glob(os.path.join(root, "flow", "*.mk"))):
        with open(path) as text:
            for number, line in enumerate(text, 1):
                if line.lstrip().startswith("#"):
                    continue
                for index, pattern in enumerate(patterns):
                    if index == 0 and "set_routing_layers" not in line:
                        continue
                    for match in pattern.finditer(line):
                        layer = match.group(1).strip("{}\"")
                        found.append((os.path.relpath(path, root), number, layer))
    return found


def check_layers(design, lef, root, report):
    faults = []
    for net_name, net in design.nets.items():
        for layer, rect in design.wire_rects(net, lef):
            if layer in POWER_ONLY_LAYERS:
                faults.append(f"signal net {net_name} has metal on {layer}")
                break
    for net_name, net in design.special.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in design.wire_rects(net, lef):
            if layer in POWER_ONLY_LAYERS:
                faults.append(f"special net {net_name} ({net['use']}) has metal on {layer}")
                break
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"pin {name} is on {layer}")
    settings = flow_layer_settings(root)
    if not settings:
        faults.append("the flow's scripts set no top routing layer")
    for path, number, layer in settings:
        if layer not in SIGNAL_LAYERS:
            faults.append(f"{path}:{number} routes signals up to {layer}")
    report.result("layers", faults, f"{len(design.nets)} signal nets read, {len(settings)} layer settings in the flow")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build", "pnr", "2_place.def"))
    parser.add_argument("--chains", default=os.path.join(root, "build", "pnr", "scan_chains.txt"))
    parser.add_argument("--plan", default=os.path.join(root, "build", "pnr", "floorplan.json"))
    parser.add_argument("--flow", default=root, help="checkout whose flow settings are read")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    for path in (args.def_path, args.chains):
        if not os.path.exists(path):
            report.line(f"FAIL, {path} does not exist")
            return 1
    plan = None
    if os.path.exists(args.plan):
        with open(args.plan) as text:
            plan = json.load(text)
    else:
        report.line(f"no floorplan plan at {args.plan}, so regions are not reported")

    # Take the outline's shape from the plan, an L where it names none
    shape = plan.get("shape", "L") if plan else "L"
    if shape not in ("L", "rect"):
        report.line(f"FAIL, {args.plan} gives the shape {shape!r}, neither 'L' nor 'rect'")
        return 1
    if shape == "rect" and not plan.get("width_step", 0) > 0:
        report.line(f"FAIL, {args.plan} gives a rectangle without a positive width_step")
        return 1

    report.line(f"reading {args.def_path}")
    lef = layout.read_kit_lef(args.lef)
    design = layout.Def(args.def_path)
    report.line(f"{len(design.components)} components, {len(design.nets)} nets, {len(design.pins)} pins")
    counts = layout.signal_pin_counts(layout.kit_liberty_files())
    if not counts:
        report.line("FAIL, no Liberty cells read from the kit")
        return 1
    padded = {name for name, count in counts.items() if count >= 5}

    if shape == "rect":
        outline = check_rect_outline(design, plan, report)
        check_utilization(design, lef, outline, plan, report, plan["width_step"])
        check_bounds(design, lef, outline, padded, report)
        check_rect_pins(design, outline, report)
        check_macros(design, lef, report, outline)
    else:
        outline = check_outline(design, plan, report)
        check_utilization(design, lef, outline, plan, report)
        check_keepouts(design, lef, outline, padded, report)
        check_pins(design, outline, report)
        check_macros(design, lef, report)
    check_chains(design, lef, args.chains, report)
    check_layers(design, lef, args.flow, report)

    if report.failures:
        report.line(f"FAIL in {', '.join(report.failures)}")
        return 1
    report.line("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
