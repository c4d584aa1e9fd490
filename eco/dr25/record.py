#!/usr/bin/env python3
# Frozen bounds and attempts of the release 1.4 ECO

import argparse
import json
import re
import sys
from pathlib import Path

RECORD_HEAD = "attempts of the release 1.4 ECO"


def fail(text):
    sys.exit(f"dr25 record: FAIL, {text}")


def last_line(path, pattern):
    # The last record line that matches, since a step run again appends its lines again
    found = None
    for line in Path(path).read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            found = match
    if found is None:
        fail(f"{path} has no line like {pattern!r}")
    return found


def read_changes(path):
    # The sections of the route comparison: a count line and the names below it
    sections = {}
    title = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\w[\w ]*): (\d+)", line)
        if match and not line.startswith(" "):
            title = match.group(1)
            sections[title] = []
        elif title and line.startswith("  "):
            sections[title].append(line.split()[0])
    return sections


def read_tcl_list(path, name):
    text = Path(path).read_text()
    found = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
    if not found:
        fail(f"{path} has no list {name}")
    return [line.strip() for line in found.group(1).splitlines() if line.strip()]


def summary(path):
    words = Path(path).read_text().split()
    return dict(zip(words[1::2], words[2::2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--edit", required=True, help="folder of the edit pass")
    parser.add_argument("--repair", required=True, help="folder of the repair pass")
    parser.add_argument("--repair-plan", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    edit_record = Path(args.edit) / "reports" / "eco_record.txt"
    repair_record = Path(args.repair) / "reports" / "eco_record.txt"
    changes = read_changes(args.changes)

    # Cells
    registers = len(plan["added_registers"])
    gates = len(plan["add"])
    links = int(last_line(edit_record, r"scan: (\d+) link buffers").group(1))
    repair_added = read_tcl_list(args.repair_plan, "eco_add")
    swaps = read_tcl_list(args.repair_plan, "eco_swap")
    resizes = read_tcl_list(args.repair_plan, "eco_resize")
    added_names = {entry["name"] for entry in plan["add"]} | {entry["name"] for entry in plan["added_registers"]}
    start_swaps = [entry for entry in swaps + resizes
                   if re.sub(r"\\", "", entry.strip("{}").split()[0].strip("{}")) not in added_names]
    bounds = {
        "cells_moved": 0,
        "cells_added": registers + gates + links + len(repair_added),
        "cells_removed": len(plan["remove"]),
        "cells_resized": len(start_swaps),
    }

    # Nets: those that the steps create, those of removed gates that lose every pin, the old nets that the steps
    # mark for routing, and the held nets that the router moved to make way
    outputs = {net for entry in plan["add"] for net in entry["outputs"].values()}
    created = len(outputs - set(plan["rewire"])) + registers + links + len(repair_added)
    removed = int(last_line(edit_record, r"removed \d+ gates and (\d+) nets").group(1))
    marked = set(last_line(edit_record, r"routing \d+ nets: (.*)$").group(1).split())
    marked |= set(last_line(repair_record, r"routing \d+ nets: (.*)$").group(1).split())
    new_nets = set(changes.get("nets added", []))
    old_marked = marked - new_nets
    changed = set(changes.get("nets with other pins or wires", []))
    moved = changed - old_marked
    bounds["nets_rerouted"] = created + removed + len(old_marked) + len(moved)

    measured = {
        "cells_moved": len([name for name in changes.get("cells moved", [])]),
        "cells_added": len(changes.get("cells added", [])),
        "cells_removed": len(changes.get("cells removed", [])),
        "cells_resized": len(changes.get("cells resized", [])),
        "nets_rerouted": len(new_nets) + len(changes.get("nets removed", [])) + len(changed),
    }
    derivation = {
        "cells_moved": "added cells take free sites, swaps keep each cell's place",
        "cells_added": f"{registers} registers and {gates} gates of the plan, {links} link buffers of the scan "
                       f"step and {len(repair_added)} hold buffers of the repair plan",
        "cells_removed": f"the {len(plan['remove'])} gates that the plan removes",
        "cells_resized": f"the {len(start_swaps)} start cells among the {len(swaps)} swaps and {len(resizes)} resizes "
                         "of the repair plan",
        "nets_rerouted": f"{created} nets that the steps create, {removed} nets of removed gates left without a pin, "
                         f"{len(old_marked)} old nets that the steps mark, and {len(moved)} held nets that the "
                         "router moved to make way",
    }
    lines = ["Frozen bounds of the release 1.4 ECO, derived from the plan and the steps' records", "",
             f"{'figure':<16}{'bound':>7}{'measured':>10}  derivation"]
    mismatch = []
    for name, bound in bounds.items():
        lines.append(f"{name:<16}{bound:>7}{measured[name]:>10}  {derivation[name]}")
        if measured[name] > bound:
            mismatch.append(name)
    lines.append("")
    lines.append("cells removed: " + " ".join(f"{name} {master}" for name, master in plan["remove"]))
    lines.append("held nets moved by the router: " + " ".join(sorted(moved)))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if mismatch:
        fail(f"the layout exceeds its bounds in {', '.join(mismatch)}")

    # Add the attempts to the repair pass's record, in place of those of an earlier run
    edit_summary = summary(Path(args.edit) / "reports" / "6_time_summary.txt")
    repair_summary = summary(Path(args.repair) / "reports" / "6_time_summary.txt")
    block = [RECORD_HEAD,
             f"attempt 1, edit pass: setup {edit_summary['setup_wns_ps']} ps at SS, hold "
             f"{edit_summary['hold_wns_ps']} ps, {edit_summary['cells']} cells, {edit_summary['area_um2']} um2, "
             f"SLVT {edit_summary['slvt_pct']}%",
             f"attempt 2, repair pass: setup {repair_summary['setup_wns_ps']} ps at SS, hold "
             f"{repair_summary['hold_wns_ps']} ps, {repair_summary['cells']} cells, {repair_summary['area_um2']} um2, "
             f"SLVT {repair_summary['slvt_pct']}%, {len(swaps)} swaps, {len(resizes)} resizes and "
             f"{len(repair_added)} hold buffers; setup gained "
             f"{float(repair_summary['setup_wns_ps']) - float(edit_summary['setup_wns_ps']):.1f} ps"]
    text = repair_record.read_text()
    if RECORD_HEAD in text:
        text = text[:text.index(RECORD_HEAD)]
    repair_record.write_text(text + "\n".join(block) + "\n")
    print("\n".join(block))


if __name__ == "__main__":
    main()
