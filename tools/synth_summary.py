#!/usr/bin/env python3
"""Synthesis summary: cells, area, threshold flavours, registers and slack."""

import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.32
SCAN_TWINS = ("DFFHQNx1_", "DFFLQNx1_")
UNSCANNED = ("DFFASRHQNx1_",)


def main(folder):
    folder = Path(folder)
    usage = (folder / "cells.txt").read_text()
    cells = {}
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", usage, re.M):
        if name != "cells":
            cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"synth_summary: no cell counts in {folder / 'cells.txt'}")

    total = sum(count for count, _ in cells.values())
    area = sum(area for _, area in cells.values())
    macro_area = sum(area for name, (_, area) in cells.items() if name.startswith("fakeram"))
    flavours = {"L": 0, "SL": 0, "R": 0, "other": 0}
    for name, (count, _) in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        flavours[match[1] if match else "other"] += count
    macros = sum(count for name, (count, _) in cells.items() if name.startswith("fakeram"))
    registers = {name: count for name, (count, _) in cells.items() if name.startswith(("DFF", "SDF", "DHL", "DLL"))}
    gates = sum(count for name, (count, _) in cells.items() if name.startswith("ICG"))
    results = (folder / "results.txt").read_text()
    slack = re.search(r"^worst slack (\S+)", results, re.M)
    log = (folder / "synth.log").read_text() if (folder / "synth.log").exists() else ""
    estimate = re.search(r"\[FLOW-040\] (.*)", log)

    print(f"cells {total}")
    print(f"area_um2 {area:.1f}")
    print(f"standard_cell_area_um2 {area - macro_area:.1f}")
    print(f"macros {macros}")
    print(f"clock_gates {gates}")
    for name in sorted(registers):
        print(f"register {name} {registers[name]}")
    for name, count in flavours.items():
        print(f"flavour {name} {count} ({100.0 * count / total:.1f}%)")
    print(f"worst_slack_ps {slack[1] if slack else 'none'} (ideal clocks, fan-out wires)")
    if estimate:
        print(f"estimate {estimate[1]}")

    faults = []
    if flavours["SL"] > SLVT_LIMIT * total:
        faults.append(f"SLVT is {100.0 * flavours['SL'] / total:.1f}% of instances, over {100 * SLVT_LIMIT:.0f}%")
    odd = [name for name in registers if not name.startswith(SCAN_TWINS + UNSCANNED)]
    if odd:
        faults.append(f"registers without a scan twin: {', '.join(odd)}")
    for fault in faults:
        print(f"synth_summary: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
