#!/usr/bin/env python3
# Manufacturability rule report

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

CLOCK_PORTS = ("clk_la", "clk_ring")
CLOCK_LAYERS = {"M5", "M6", "M7", "V5", "V6"}
LOWER_LAYERS = {"M1", "M2", "M3", "M4", "V0", "V1", "V2", "V3", "V4"}
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4

# A via stack at a pin carries landing pads and a short access jog a little past the pin's
# outline, up to 0.12 um on a tree routed within its layer range. Lower-layer metal that
# reaches further from the outline of one pin of the net is counted as a route.
PIN_REACH_UM = 0.3


def say(text):
    print(f"rule_report: {text}", flush=True)


def tree_nets(links):
    """Clock nets that drive a clock buffer, inverter or gate, with the port they come from."""
    found = {}
    pending = []
    for port in CLOCK_PORTS:
        net = links.design.pins.get(port, {}).get("net")
        if net is not None:
            pending.append((net, port))
    visited = set()
    while pending:
        net, port = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for inst, pin in links.loads.get(net, []):
            if inst == "PIN":
                continue
            master = links.master(inst)
            if not ((layout.is_repeater(master) and pin == "A") or (layout.is_clock_gate(master) and pin == "CLK")):
                continue
            # Dummy loads of the tree, whose outputs drive nothing, leave a leaf net a leaf
            macro = links.lef.macros[master]
            outputs = [links.pin_net[(inst, output)] for output, data in macro["pins"].items()
                       if data["direction"] == "OUTPUT" and (inst, output) in links.pin_net]
            outputs = [output for output in outputs if links.loads.get(output)]
            if outputs:
                found[net] = port
                pending.extend((output, port) for output in outputs)
    return found


def rule_clock_layers(design, lef, links):
    nets = tree_nets(links)
    reach = PIN_REACH_UM * design.units
    faults = []
    for net_name in sorted(nets):
        net = design.nets[net_name]
        pins = []
        for inst, pin in net["pins"]:
            if inst == "PIN":
                rects = [rect for _, rect in design.pin_rects(pin)]
            else:
                rects = [rect for _, rect in design.instance_pin_rects(inst, pin, lef)]
            if rects:
                outline = layout.Rect(min(r.x1 for r in rects), min(r.y1 for r in rects),
                                      max(r.x2 for r in rects), max(r.y2 for r in rects))
                pins.append(outline.grown(reach))
        for layer, rect in design.wire_rects(net, lef):
            if layer in CLOCK_LAYERS:
                continue
            if layer in LOWER_LAYERS and any(rect.inside(area) for area in pins):
                continue
            faults.append((net_name, layer, rect))
    return nets, faults


def rule_padding(design, lef):
    counts = layout.signal_pin_counts(layout.kit_liberty_files())
    if not counts:
        raise RuntimeError("no cells read from the kit's Liberty")
    padded = {name for name, count in counts.items() if count >= 5}
    site_width = round(lef.sites["asap7sc7p5t"][0] * design.units)
    checked, faults = layout.padding_faults(design, lef, padded, site_width)
    return sorted(padded), checked, faults


def rule_reserved_tracks(design, lef):
    grids = {}
    for name in RESERVED_LAYERS:
        grids[name] = layout.reserved_grid(design, name, lef, RESERVED_EVERY)
    halves = {name: round(lef.layers[name]["width"] * design.units) / 2 for name in RESERVED_LAYERS}

    shapes = []
    for table in (design.nets, design.special):
        for net_name, net in table.items():
            for layer, rect in design.wire_rects(net, lef):
                if layer in grids:
                    shapes.append((net_name, layer, rect))
    for pin in design.pins:
        for layer, rect in design.pin_rects(pin):
            if layer in grids:
                shapes.append((f"pin {pin}", layer, rect))
    masters_with_metal = {name for name, macro in lef.macros.items()
                          if any(layer in grids for pin in macro["pins"].values() for layer, _ in pin["shapes"])
                          or any(layer in grids for layer, _ in macro["obs"])}
    for inst, component in design.components.items():
        if component["master"] not in masters_with_metal:
            continue
        macro = lef.macros[component["master"]]
        for pin in macro["pins"]:
            for layer, rect in design.instance_pin_rects(inst, pin, lef):
                if layer in grids:
                    shapes.append((f"{inst}/{pin}", layer, rect))
        scale = design.units
        place = layout.transform(component["orient"], component["x"], component["y"],
                                 macro["width"] * scale, macro["height"] * scale)
        for layer, rect in macro["obs"]:
            if layer in grids:
                ax, ay = place(rect.x1 * scale, rect.y1 * scale)
                bx, by = place(rect.x2 * scale, rect.y2 * scale)
                shapes.append((f"{inst} obstruction", layer, layout.Rect(ax, ay, bx, by)))

    faults = []
    for owner, layer, rect in shapes:
        axis, first, pitch, last = grids[layer]
        low, high = (rect.y1, rect.y2) if axis == "Y" else (rect.x1, rect.x2)
        if layout.covers_track(low, high, first, pitch, last, halves[layer]):
            faults.append((owner, layer, rect))
    counts = {name: (last - first) // pitch + 1 for name, (_, first, pitch, last) in grids.items()}
    return counts, len(shapes), faults


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Count violations of the three manufacturability rules.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build", "pnr", "final.def"))
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock-faults", help="write each rule 1 fault here as net, layer and box in DEF units")
    args = parser.parse_args()

    if not os.path.exists(args.def_path):
        say(f"FAIL, {args.def_path} does not exist")
        return 1
    say(f"reading {args.def_path}")
    lef = layout.read_kit_lef(args.lef)
    design = layout.Def(args.def_path)
    links = layout.Connectivity(design, lef)
    say(f"{len(design.components)} components, {len(design.nets)} nets, {len(design.special)} supply nets")
    to_um = 1.0 / design.units
    lines = []
    failed = False

    def show(rule, count, summary, faults, describe):
        nonlocal failed
        verdict = "ok" if count == 0 else "FAIL"
        failed = failed or count > 0
        say(f"rule {rule}: {count} violations, {summary}, {verdict}")
        lines.append(f"| {rule} | {count} | {summary} |")
        for fault in faults[:10]:
            say(f"  {describe(fault)}")
        if len(faults) > 10:
            say(f"  and {len(faults) - 10} more")

    def where(rect):
        return f"({rect.x1 * to_um:.3f}, {rect.y1 * to_um:.3f}) to ({rect.x2 * to_um:.3f}, {rect.y2 * to_um:.3f})"

    # Rule 1: clock tree nets on M5 to M7
    say("rule 1: clock nets that drive clock buffers or gates")
    nets, faults = rule_clock_layers(design, lef, links)
    if not nets:
        say("rule 1: no clock tree net found from clk_la or clk_ring, so the rule cannot be judged")
        return 1
    bad_nets = len({net for net, _, _ in faults})
    if args.clock_faults:
        with open(args.clock_faults, "w") as out:
            out.writelines(f"{net} {layer} {round(rect.x1)} {round(rect.y1)} {round(rect.x2)} {round(rect.y2)}\n"
                           for net, layer, rect in faults)
    show(1, len(faults), f"{len(nets)} clock tree nets, {bad_nets} with metal off M5 to M7 away from pins",
         faults, lambda f: f"{f[0]}: {f[1]} at {where(f[2])}")

    # Rule 2: a free site beside cells with five or more signal pins
    say("rule 2: padding of cells with five or more signal pins")
    try:
        listed, checked, faults = rule_padding(design, lef)
    except RuntimeError as error:
        say(f"rule 2: {error}")
        return 1
    if checked == 0:
        say("rule 2: no instance of a padded cell found, so the rule cannot be judged")
        return 1
    show(2, len(faults), f"{checked} instances of {len(listed)} listed cells", faults,
         lambda f: f"{f[0]} ({f[1]}) has {f[3]} on its {f[2]} side")

    # Rule 3: every fourth M6 and M7 track empty
    say("rule 3: reserved M6 and M7 tracks")
    try:
        counts, shapes, faults = rule_reserved_tracks(design, lef)
    except RuntimeError as error:
        say(f"rule 3: {error}")
        return 1
    tracks = ", ".join(f"{count} on {name}" for name, count in counts.items())
    show(3, len(faults), f"{tracks} reserved tracks, {shapes} M6 and M7 shapes", faults,
         lambda f: f"{f[0]}: {f[1]} at {where(f[2])}")

    if args.out:
        with open(args.out, "w") as out:
            out.write(f"Rule report of {args.def_path}\n\n| Rule | Violations | Scope |\n|---|---|---|\n")
            out.write("\n".join(lines) + "\n")
            out.write(f"\nCells with five or more signal pins in the kit's Liberty ({len(listed)}), "
                      "which keep a free site on each side:\n\n")
            out.write("\n".join(f"- {name}" for name in listed) + "\n")
        say(f"wrote {args.out}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
