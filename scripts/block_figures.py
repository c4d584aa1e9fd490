#!/usr/bin/env python3
# Block figures of the routed layout

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# The outline moves on a grid, so no layout meets 61% exactly. The routed block must sit on the grid
# outline nearest the target: it may stand off 61% by at most half the change that one outline step
# toward the target would make, for the same cell and macro area.
UTILIZATION_TARGET = 61.0
SLVT_MAX_PCT = 32.0
SKEW_MAX_PS = 60.0
INSERTION_MAX_PS = 380.0
# Port registers stay within this share of the functional clk_la period from their mean arrival
PORT_OFFSET_SHARE = 0.05

LAYOUT_FIGURES = ("outline_width_um", "outline_height_um", "core_area_um2", "core_area_smaller_um2",
                  "core_area_larger_um2", "cell_area_um2", "macro_area_um2", "utilization_pct", "cells",
                  "slvt_cells", "slvt_pct")
SESSION_FIGURES = (
    "estimated_nets_{s}", "clk_la_other_loads_{s}", "clk_la_sinks_{s}", "clk_la_macro_sinks_{s}",
    "clk_la_untimed_sinks_{s}", "clk_la_latency_min_{s}_ps", "clk_la_insertion_{s}_ps", "clk_la_skew_{s}_ps",
    "port_registers_{s}", "port_arrival_mean_{s}_ps", "port_arrival_min_{s}_ps",
    "port_arrival_max_{s}_ps", "port_arrival_spread_{s}_ps", "port_arrival_off_mean_{s}_ps",
    "clk_la_tree_pins_{s}", "clk_la_slew_max_{s}_ps", "clk_la_slew_limit_{s}_ps", "clk_la_slew_over_{s}",
    "clk_ring_tree_pins_{s}", "clk_ring_slew_max_{s}_ps", "clk_ring_slew_limit_{s}_ps", "clk_ring_slew_over_{s}",
    "clk_ring_sinks_{s}", "clk_ring_untimed_sinks_{s}", "clk_ring_latency_min_{s}_ps", "clk_ring_insertion_{s}_ps",
    "clk_ring_skew_{s}_ps",
)
# Measured for the record and held to no target
RECORD_FIGURES = ("clk_ring_skew_{s}_ps", "clk_ring_insertion_{s}_ps")
LINE = re.compile(r"([a-z][a-z0-9_]*) (-?[0-9]+(?:\.[0-9]+)?|none)$")


def say(text):
    print(f"block_figures: {text}", flush=True)


def run_session(args, layout, mode, corner):
    session = f"{mode}_{corner}"
    log = os.path.join(args.out, f"figures_{session}.log")
    result = os.path.join(args.out, f"figures_{session}.txt")
    if os.path.exists(result):
        os.remove(result)
    env = dict(os.environ, PLATFORM_DIR=args.platform, FIGURE_CORNER=corner, MODE=mode,
               FIGURE_DIR=args.out, FIGURE_DEF=layout, FIGURE_SDC=args.sdc,
               FIGURE_WIDTH_STEP="" if args.width_step is None else str(args.width_step))
    command = [args.openroad, "-threads", "1", "-no_splash", "-exit", args.script]
    say(f"{session}: started, log in {log}")
    start = time.time()
    with open(log, "w") as text:
        code = subprocess.call(command, env=env, stdout=text, stderr=subprocess.STDOUT)
    say(f"{session}: finished in {time.time() - start:.0f} s with exit code {code}")
    return session, code, result, log


def read_figures(path, faults):
    figures = {}
    if not os.path.exists(path):
        faults.append(f"{path} is missing")
        return figures
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match:
                faults.append(f"{path} line {number} is unreadable: {line!r}")
                continue
            name, value = match.groups()
            figures[name] = value
    return figures


def read_shape(args):
    """Width step of a rectangle's plan, or None for the L. Returns (step, fault)."""
    if not args.plan:
        return None, None
    if not os.path.exists(args.plan):
        return None, f"{args.plan} is missing"
    with open(args.plan) as text:
        plan = json.load(text)
    shape = plan.get("shape", "L")
    if shape == "L":
        return None, None
    if shape != "rect":
        return None, f"{args.plan} gives the shape {shape!r}, neither 'L' nor 'rect'"
    step = plan.get("width_step")
    if not isinstance(step, (int, float)) or step <= 0:
        return None, f"{args.plan} gives a rectangle without a positive width_step"

    # Hold the layout to the plan's shape
    with open(args.layout) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                corners = len(re.findall(r"\(\s*-?\d+\s+-?\d+\s*\)", line))
                if corners not in (2, 4):
                    return None, f"{args.plan} gives a rectangle, but the die of {args.layout} has {corners} corners"
                return step, None
    return None, f"{args.layout} has no DIEAREA line"


def check_utilization(number, faults, width_step=None):
    names = ("utilization_pct", "outline_width_um", "outline_height_um", "core_area_smaller_um2",
             "core_area_larger_um2", "cell_area_um2", "macro_area_um2")
    values = [number(name) for name in names]
    if None in values or min(values[3:5]) <= 0:
        faults.append("cannot judge utilization_pct without the outline and its neighbours")
        return
    utilization, width, height, smaller, larger, cells, macros = values
    used = cells + macros
    at_smaller = 100 * used / smaller
    at_larger = 100 * used / larger
    low = UTILIZATION_TARGET - (at_smaller - utilization) / 2
    high = UTILIZATION_TARGET + (utilization - at_larger) / 2
    if width_step is None:
        say(f"utilization {utilization:.2f}% on the {width:.2f} x {height:.2f} um outline, "
            f"{at_smaller:.2f}% one step smaller and {at_larger:.2f}% one step larger")
        say(f"utilization band {low:.2f} to {high:.2f}% around {UTILIZATION_TARGET:g}%")
    else:
        say(f"utilization {utilization:.2f}% on the {width:.2f} x {height:.2f} um rectangle, "
            f"{at_smaller:.2f}% one {width_step:g} um step narrower and {at_larger:.2f}% one step wider")
        say(f"utilization band {low:.2f} to {high:.2f}% around {UTILIZATION_TARGET:g}%, "
            f"half a {width_step:g} um width step either side at the height of {height:.2f} um")
    if not low <= utilization <= high:
        if width_step is None:
            nearer = "smaller" if utilization < low else "larger"
        else:
            nearer = "narrower" if utilization < low else "wider"
        faults.append(f"utilization_pct {utilization:.2f} is outside {low:.2f} to {high:.2f}, "
                      f"so the next {nearer} outline comes nearer {UTILIZATION_TARGET:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "block_figures.tcl"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--period-ns", type=float, required=True, help="functional clk_la period")
    parser.add_argument("--plan", help="floorplan plan, whose shape and width_step set the outline's step")
    args = parser.parse_args()

    faults = []
    if not os.path.exists(args.layout):
        say(f"FAIL: {args.layout} is missing")
        return 1
    args.width_step, fault = read_shape(args)
    if fault:
        say(f"FAIL: {fault}")
        return 1
    if args.width_step is not None:
        say(f"outline is a rectangle whose width moves in steps of {args.width_step:g} um, from {args.plan}")
    os.makedirs(args.out, exist_ok=True)

    # Copy the layout so that every session reads the same one
    layout = os.path.join(args.out, "final.def")
    shutil.copyfile(args.layout, layout)
    say(f"measuring {args.layout} at {', '.join(CORNERS)} in {', '.join(MODES)}, {args.threads} sessions at once")

    # Run one session for each mode and corner
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        runs = list(pool.map(lambda item: run_session(args, layout, *item), sessions))

    # Collect the figures and check that the sessions agree on the layout
    figures = {}
    for session, code, result, log in runs:
        if code != 0:
            faults.append(f"{session} ended with exit code {code}, see {log}")
        found = read_figures(result, faults)
        for name in LAYOUT_FIGURES + tuple(pattern.format(s=session) for pattern in SESSION_FIGURES):
            if name not in found:
                faults.append(f"{session} did not report {name}")
        for name, value in found.items():
            if name in figures and figures[name] != value:
                faults.append(f"{session} reads {name} as {value}, another session as {figures[name]}")
            figures[name] = value

    # Name the sessions that timed nets from placement estimates
    for mode, corner in sessions:
        count = figures.get(f"estimated_nets_{mode}_{corner}", "0")
        if count not in ("0", "none"):
            say(f"{mode}_{corner}: timed {count} of the routed nets from placement estimates, "
                "because their wires miss a pin")

    # Hold each figure to its target
    def number(name):
        value = figures.get(name)
        if value is None or value == "none":
            faults.append(f"no value for {name}")
            return None
        return float(value)

    def at_most(name, limit):
        value = number(name)
        if value is not None and value > limit:
            faults.append(f"{name} {value:g} is above {limit:g}")

    check_utilization(number, faults, args.width_step)
    at_most("slvt_pct", SLVT_MAX_PCT)
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            at_most(f"clk_la_skew_{session}_ps", SKEW_MAX_PS)
            at_most(f"clk_la_insertion_{session}_ps", INSERTION_MAX_PS)
            at_most(f"clk_la_untimed_sinks_{session}", 0)
            at_most(f"clk_la_slew_over_{session}", 0)
            at_most(f"clk_ring_slew_over_{session}", 0)
    port_offset_ps = PORT_OFFSET_SHARE * args.period_ns * 1000.0
    say(f"port registers within {port_offset_ps:.1f} ps of their mean arrival, "
        f"{100 * PORT_OFFSET_SHARE:g}% of the {args.period_ns:g} ns period")
    for corner in CORNERS:
        at_most(f"port_arrival_off_mean_func_{corner}_ps", port_offset_ps)
    for mode, corner in sessions:
        for pattern in RECORD_FIGURES:
            name = pattern.format(s=f"{mode}_{corner}")
            say(f"{name} {figures.get(name, 'none')}, no target")

    # Write and print the figures
    path = os.path.join(args.out, "block_figures.txt")
    with open(path, "w") as text:
        for name, value in figures.items():
            text.write(f"{name} {value}\n")
            print(f"{name} {value}")
    say(f"wrote {path}, and the port registers' arrivals in {args.out}/port_registers_*.txt")
    os.remove(layout)

    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        say(f"FAIL, {len(faults)} figures missed or could not be measured")
        return 1
    say("every figure meets its target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
