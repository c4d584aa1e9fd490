#!/usr/bin/env python3
# Flow and sign-off slack side by side

import argparse
import re
import statistics
import sys
from pathlib import Path


class CorrelationError(Exception):
    pass


def fail(message):
    raise CorrelationError(message)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Name the path families
# The unit comes from the flow's family column (endpoint_family of the grade's timing script). Within the
# sequencer, comparators and ports, the register names the path as the grade's plan does.
NAMED_FAMILIES = [
    ("sequencer next count", "sequencer", {"count"}),
    ("sequencer limit flags", "sequencer", {"counter_flag"}),
    ("sequencer state, status and write", "sequencer", {"state", "run_status", "seq_write", "armed"}),
    ("comparator hits", "comparator", {"hit"}),
    ("port read data", "port", {"rsp_rdata"}),
    ("outbound requests", "chan_out", None),
]
SPLIT_UNITS = {"sequencer", "comparator", "port"}
MARGIN_FAMILIES = ("sequencer next count", "comparator hits")


def register_name(endpoint):
    cell = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    cell = cell.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", cell.rsplit(".", 1)[-1])


def path_family(unit, endpoint):
    name = register_name(endpoint)
    for family, family_unit, registers in NAMED_FAMILIES:
        if unit == family_unit and (registers is None or name in registers):
            return family
    return f"{unit} other" if unit in SPLIT_UNITS else unit


def family_order(family):
    names = [entry[0] for entry in NAMED_FAMILIES]
    return (names.index(family), "") if family in names else (len(names), family)


# Read a flow endpoint list: mode corner check slack_ps family endpoint startpoint
def read_flow(path, wanted):
    slacks = {check: {} for check in wanted.values()}
    for line_number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{line_number}"
        fields = line.split()
        if len(fields) != 7:
            fail(f"{where}: expected 7 fields, found {len(fields)}: {line}")
        mode, corner, check, slack, unit, endpoint, start = fields
        if mode != "func":
            fail(f"{where}: mode {mode}, not func")
        if (corner, check) not in wanted:
            if check in ("setup", "hold") and corner in ("slow", "fast"):
                continue
            fail(f"{where}: unknown corner and check '{corner} {check}'")
        found = slacks[wanted[(corner, check)]]
        value = number(slack, where)
        if endpoint not in found or value < found[endpoint][0]:
            found[endpoint] = (value, unit, start)
    return slacks


# Read sign-off's timing facts, tab-separated records of which only the slack records count
def read_signoff(path, side):
    lines = read_lines(path)
    slacks = {}
    worst = None
    ended = False
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if not fields[0]:
            fail(f"{where}: record without a kind: {line}")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = number(fields[2], where) * 1000.0
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{where}: expected 7 fields in a slack record, found {len(fields)}")
            record_side, role, is_port, slack, endpoint, start = fields[1:]
            if record_side not in ("max", "min") or is_port not in ("0", "1") or not endpoint:
                fail(f"{where}: cannot read the slack record: {line}")
            if record_side != side:
                continue
            value = number(slack, where) * 1000.0
            if endpoint not in slacks or value < slacks[endpoint][0]:
                slacks[endpoint] = (value, role, start)
    if not ended:
        fail(f"{path}: no end record, so sign-off's timing did not finish writing it")
    if not slacks:
        fail(f"{path}: no {side} slack records")
    if worst is None:
        fail(f"{path}: no worst {side} record")
    least = min(value for value, _, _ in slacks.values())
    if abs(least - worst) > 0.01:
        fail(f"{path}: worst {side} slack {worst:.3f} ps, but the least endpoint slack is {least:.3f} ps")
    return slacks


# Check the flow's own dump against the grade's timing report, which rounds to 0.1 ps
# The grade's timing report lists the endpoints under this bound
REPORT_BOUND_PS = 10.0


def check_flow_report(flow, report_path):
    report = read_flow(report_path, {("slow", "setup"): "setup", ("fast", "hold"): "hold"})
    agreed = 0
    for check, table in report.items():
        for endpoint, (slack, _, _) in table.items():
            if endpoint not in flow[check]:
                fail(f"{report_path}: {check} endpoint {endpoint} is not in the flow's dump")
            dumped = flow[check][endpoint][0]
            if abs(dumped - slack) > 0.051:
                fail(f"{report_path}: {check} slack of {endpoint} is {slack} ps, the dump has {dumped:.3f} ps")
            agreed += 1
    # The report lists every endpoint under its bound, so the dump may hold none there that it lacks
    for check, table in flow.items():
        for endpoint, (slack, _, _) in table.items():
            if slack < REPORT_BOUND_PS - 0.05 and endpoint not in report[check]:
                fail(f"{report_path}: lacks the {check} endpoint {endpoint}, which the dump has at {slack:.1f} ps")
    return agreed


# Pair the endpoints that either timer has under the bound
def pair(flow, signoff, bound, check):
    rows = []
    missing = []
    names = {name for name, item in flow.items() if item[0] < bound}
    names |= {name for name, item in signoff.items() if item[0] < bound}
    for name in sorted(names):
        if name not in flow:
            missing.append(f"{name} (sign-off {signoff[name][0]:.1f} ps, not in the flow's list)")
            continue
        if name not in signoff:
            missing.append(f"{name} (flow {flow[name][0]:.1f} ps, not in sign-off's list)")
            continue
        flow_slack, unit, flow_start = flow[name]
        signoff_slack, role, signoff_start = signoff[name]
        rows.append({
            "endpoint": name, "family": path_family(unit, name), "flow": flow_slack, "signoff": signoff_slack,
            "gap": flow_slack - signoff_slack, "role": role, "flow_start": flow_start,
            "signoff_start": signoff_start,
        })
    if missing:
        fail(f"{len(missing)} {check} endpoints under {bound:g} ps in one timer are missing from the other:\n  "
             + "\n  ".join(missing[:20]))
    return rows


def by_family(rows):
    families = {}
    for row in rows:
        families.setdefault(row["family"], []).append(row)
    return {family: families[family] for family in sorted(families, key=family_order)}


def table(headings, lines, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *lines)]
    out = []
    for cells in [headings, ["-" * width for width in widths], *lines]:
        out.append("  ".join(str(cell).ljust(width) if align == "<" else str(cell).rjust(width)
                             for cell, width, align in zip(cells, widths, aligns)).rstrip())
    return out


def faster(rows):
    return max(rows, key=lambda row: row["gap"]) if rows else None


def setup_section(rows, bound):
    out = [f"Setup at SS in func, every endpoint under {bound:g} ps in either timer", ""]
    families = by_family(rows)
    lines = []
    for family, members in list(families.items()) + [("all", rows)]:
        gaps = [row["gap"] for row in members]
        worst_flow = min(members, key=lambda row: row["flow"])
        worst_signoff = min(members, key=lambda row: row["signoff"])
        lines.append([family, len(members), f"{worst_flow['flow']:.1f}", f"{worst_signoff['signoff']:.1f}",
                      f"{min(gaps):+.1f}", f"{max(gaps):+.1f}", f"{statistics.mean(gaps):+.1f}"])
    out += table(["family", "endpoints", "flow worst", "sign-off worst", "gap min", "gap max", "gap mean"],
                 lines, "<>>>>>>")
    out.append("")

    # Find the largest faster-reading gaps
    out.append("Largest gap by which the flow reads faster (more slack) than sign-off")
    chosen = [row for row in rows if row["family"] in MARGIN_FAMILIES]
    for label, members in ((" and ".join(MARGIN_FAMILIES), chosen), ("all families", rows)):
        row = faster(members)
        if row is None:
            out.append(f"  {label}: no endpoints")
        elif row["gap"] <= 0:
            out.append(f"  {label}: none, the flow reads slower at every endpoint, by {-row['gap']:.1f} ps "
                       f"at least ({row['endpoint']})")
        else:
            out.append(f"  {label}: {row['gap']:+.1f} ps at {row['endpoint']} ({row['family']}, flow "
                       f"{row['flow']:.1f} ps, sign-off {row['signoff']:.1f} ps)")
    out.append("")

    # List the endpoints of each family
    out.append("Endpoints by family, worst flow slack first (start: whether both timers' worst paths share it)")
    for family, members in families.items():
        out += ["", f"{family}, {len(members)} endpoints"]
        lines = []
        for row in sorted(members, key=lambda row: (row["flow"], row["endpoint"])):
            same = "same" if row["flow_start"] == row["signoff_start"] else "differs"
            role = "" if row["role"] == "setup" else row["role"]
            lines.append([row["endpoint"], family, f"{row['flow']:.1f}", f"{row['signoff']:.1f}",
                          f"{row['gap']:+.1f}", same, role])
        out += table(["endpoint", "family", "flow", "sign-off", "gap", "start", "check"], lines, "<<>>><<")
    out.append("")
    return out


def hold_section(flow, signoff, rows, bound):
    out = [f"Hold at FF in func, worst per family (endpoints under {bound:g} ps in either timer)", ""]
    lines = []
    for family, members in by_family(rows).items():
        worst_flow = min(members, key=lambda row: row["flow"])
        worst_signoff = min(members, key=lambda row: row["signoff"])
        gaps = [row["gap"] for row in members]
        lines.append([family, len(members), f"{worst_flow['flow']:.1f}", f"{worst_signoff['signoff']:.1f}",
                      f"{min(gaps):+.1f}", f"{max(gaps):+.1f}", worst_signoff["endpoint"]])
    out += table(["family", "endpoints", "flow worst", "sign-off worst", "gap min", "gap max",
                  "sign-off's worst endpoint"], lines, "<>>>>><")
    flow_worst = min(item[0] for item in flow.values())
    signoff_worst = min(item[0] for item in signoff.values())
    out += ["", f"Worst hold over all {len(flow)} endpoints: flow {flow_worst:.1f} ps, sign-off {signoff_worst:.1f} ps",
            ""]
    return out


# Pick each family's worst path in each timer and its largest gaps either way
def picks(rows):
    chosen = []
    for family, members in by_family(rows).items():
        candidates = [("flow worst", min(members, key=lambda row: row["flow"])),
                      ("sign-off worst", min(members, key=lambda row: row["signoff"]))]
        widest = faster(members)
        if widest["gap"] > 0:
            candidates.append(("largest faster gap", widest))
        candidates.append(("largest slower gap", min(members, key=lambda row: row["gap"])))
        seen = {}
        for reason, row in candidates:
            seen.setdefault(row["endpoint"], (row, []))[1].append(reason)
        for row, reasons in seen.values():
            chosen.append([family, row["endpoint"], row["flow_start"], row["signoff_start"], ", ".join(reasons)])
    return chosen


def run_table(arguments):
    flow = read_flow(arguments.flow, {("slow", "setup"): "setup", ("fast", "hold"): "hold"})
    for check in ("setup", "hold"):
        if not flow[check]:
            fail(f"{arguments.flow}: no {check} endpoints")
    agreed = check_flow_report(flow, arguments.flow_report)
    print(f"correlation: flow lists {len(flow['setup'])} setup and {len(flow['hold'])} hold endpoints, "
          f"{agreed} agree with {arguments.flow_report}")
    setup = read_signoff(arguments.signoff_setup, "max")
    hold = read_signoff(arguments.signoff_hold, "min")
    print(f"correlation: sign-off lists {len(setup)} setup and {len(hold)} hold endpoints")

    setup_rows = pair(flow["setup"], setup, arguments.bound, "setup")
    hold_rows = pair(flow["hold"], hold, arguments.bound, "hold")
    print(f"correlation: {len(setup_rows)} setup and {len(hold_rows)} hold endpoints under {arguments.bound:g} ps")

    only_flow = len(flow["setup"].keys() - setup.keys()) + len(flow["hold"].keys() - hold.keys())
    only_signoff = len(setup.keys() - flow["setup"].keys()) + len(hold.keys() - flow["hold"].keys())
    out = [
        f"Flow and sign-off timing of the release {arguments.release} layout at 1.5 GHz", "",
        f"Flow: {arguments.flow}, checked against {arguments.flow_report} ({agreed} lines agree)",
        f"Sign-off: {arguments.signoff_setup} (SS) and {arguments.signoff_hold} (FF)",
        f"Endpoints: flow {len(flow['setup'])} setup and {len(flow['hold'])} hold, sign-off {len(setup)} and "
        f"{len(hold)}, {only_flow} only in the flow and {only_signoff} only in sign-off",
        "Slacks and gaps are in ps. The gap is the flow's slack less sign-off's, so a positive gap means that",
        "the flow reads faster than sign-off.", "",
    ]
    out += setup_section(setup_rows, arguments.bound)
    out += hold_section(flow["hold"], hold, hold_rows, arguments.bound)
    Path(arguments.report).write_text("\n".join(out) + "\n")
    print(f"correlation: wrote {arguments.report}")

    chosen = picks(setup_rows)
    lines = ["# family\tendpoint\tflow_start\tsignoff_start\treason"] + ["\t".join(pick) for pick in chosen]
    Path(arguments.picks).write_text("\n".join(lines) + "\n")
    print(f"correlation: picked {len(chosen)} paths into {arguments.picks}")


# Read timing reports, as the flow's timer and sign-off write them
PIN_ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
KNOWN_ROWS = re.compile(
    r"^\s*(-?\d+\.\d+\s+)*([\^v]\s+)?(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay.*|"
    r"clock uncertainty|clock reconvergence pessimism|library setup time|output external delay|"
    r"input external delay|max_delay|min_delay|data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
HEADER_ROWS = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): |^\s+\(.*\)$|^\s*(Fanout\s+)?Cap\s+Slew"
                         r"|^-+$|^\[WARNING |^\s*$")


def read_paths(path, scale, split_variants):
    paths = []
    current = None
    label = None
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        if split_variants and line.startswith("Variant "):
            label = line
            continue
        if line.startswith("Startpoint: "):
            current = {"label": label, "start": line.split()[1], "rows": [], "section": "launch", "lines": {}}
            paths.append(current)
            continue
        if current is None:
            if HEADER_ROWS.match(line):
                continue
            fail(f"{where}: text outside a path: {line}")
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            continue
        row = PIN_ROW.match(line)
        if row:
            values = [float(value) for value in row.group("numbers").split()]
            if len(values) == 5:
                values = values[1:]
            if len(values) == 4:
                cap, slew, delay, time = values
            elif len(values) == 3:
                cap, (slew, delay, time) = None, values
            else:
                fail(f"{where}: cannot read the columns of: {line}")
            current["rows"].append({
                "pin": row.group("pin"), "edge": row.group("edge"), "cell": row.group("cell"),
                "cap": cap, "slew": slew * scale, "delay": delay * scale, "time": time * scale,
                "section": current["section"], "driver": cap is not None})
            continue
        if KNOWN_ROWS.match(line):
            words = line.split()
            numbers = [float(word) * scale for word in words if re.fullmatch(r"-?\d+\.\d+", word)]
            text = " ".join(word for word in words if not re.fullmatch(r"-?\d+\.\d+|\^|v", word))
            if text in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                        "output external delay", "input external delay"):
                current["lines"][text] = numbers[0]
                if text == "input external delay":
                    current["section"] = "data"
            elif text == "data arrival time":
                current["section"] = "capture"
                current["lines"].setdefault("arrival", numbers[-1])
            elif text.startswith("slack"):
                current["lines"]["slack"] = numbers[-1]
                current = None
            continue
        if HEADER_ROWS.match(line):
            continue
        fail(f"{where}: cannot read: {line}")
    for item in paths:
        if "slack" not in item["lines"]:
            fail(f"{path}: the path from {item['start']} has no slack line")
        mark_launch_clock(item)
    return paths


# Mark the launch clock, up to the start register's clock pin or to a port's input delay
def mark_launch_clock(item):
    rows = [row for row in item["rows"] if row["section"] == "launch"]
    start_pins = [index for index, row in enumerate(rows) if row["pin"].startswith(item["start"] + "/")]
    if "input external delay" in item["lines"]:
        for row in rows:
            row["section"] = "launch clock"
        return
    if not start_pins:
        fail(f"the path from {item['start']} never passes the start register")
    for index, row in enumerate(rows):
        row["section"] = "launch clock" if index <= start_pins[0] else "data"


def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


# Split the slack difference of two timings of one path by part, at the pins that both reports show
# A later launch or a longer data path costs slack, and a later capture clock gives it.
def compare_stages(first, second):
    second_rows = {(row["section"], row["pin"]): row for row in second["rows"]}
    shared = [row for row in first["rows"] if (row["section"], row["pin"]) in second_rows]
    parts = {}
    stages = []
    previous = None
    for row in shared:
        other = second_rows[(row["section"], row["pin"])]
        if previous is None or previous[0]["section"] != row["section"]:
            step_first, step_second = row["delay"], other["delay"]
        else:
            step_first = row["time"] - previous[0]["time"]
            step_second = other["time"] - previous[1]["time"]
        kind = "cells" if row["driver"] and other["driver"] else "wires"
        part = f"data {kind}" if row["section"] == "data" else f"{row['section']} {kind}"
        effect = step_first - step_second
        if row["section"] != "capture":
            effect = -effect
        parts[part] = parts.get(part, 0.0) + effect
        stages.append({"pin": row["pin"], "cell": row["cell"], "part": part, "first": step_first,
                       "second": step_second, "effect": effect,
                       "slew_first": previous[0]["slew"] if previous else row["slew"],
                       "slew_second": previous[1]["slew"] if previous else other["slew"],
                       "cap_first": row["cap"], "cap_second": other["cap"]})
        previous = (row, other)
    for line in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "output external delay",
                 "input external delay"):
        if line in first["lines"] or line in second["lines"]:
            effect = first["lines"].get(line, 0.0) - second["lines"].get(line, 0.0)
            parts[line] = -effect if line == "input external delay" else effect
    gap = first["lines"]["slack"] - second["lines"]["slack"]
    parts["rest"] = gap - sum(parts.values())
    return shared, gap, parts, stages


def describe_parts(parts):
    shown = [f"{part} {value:+.2f}" for part, value in parts.items() if abs(value) >= 0.05]
    return ", ".join(shown) if shown else "none over 0.05 ps"


def describe_stages(stages, names, count):
    lines = []
    for stage in sorted(stages, key=lambda stage: -abs(stage["effect"]))[:count]:
        if abs(stage["effect"]) < 0.05:
            break
        caps = ""
        if stage["cap_first"] is not None and stage["cap_second"] is not None:
            caps = f", load {stage['cap_first']:.2f} and {stage['cap_second']:.2f} fF"
        lines.append(f"    {stage['pin']} ({stage['cell']}, {stage['part']}): {names[0]} {stage['first']:.2f}, "
                     f"{names[1]} {stage['second']:.2f} ps, gap {stage['effect']:+.2f} ps, input slew "
                     f"{stage['slew_first']:.1f} and {stage['slew_second']:.1f} ps{caps}")
    return lines


VARIANTS = ["flow", "flow_underated", "flow_reread", "signoff_wires", "signoff_wires_underated", "signoff_wires_no_crpr"]
ENDS_COLUMNS = ["variant", "family", "endpoint", "start", "slack_ps", "arrival_ps", "required_ps", "launch_ps",
                "data_cells_ps", "data_wires_ps", "points", "capture_ps", "crpr_ps", "setup_ps"]


def read_ends(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ENDS_COLUMNS:
        fail(f"{path}: expected the heading {' '.join(ENDS_COLUMNS)}")
    ends = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(ENDS_COLUMNS):
            fail(f"{path}:{line_number}: expected {len(ENDS_COLUMNS)} fields, found {len(fields)}")
        record = dict(zip(ENDS_COLUMNS, fields))
        for key in ENDS_COLUMNS[4:]:
            record[key] = number(record[key], f"{path}:{line_number}")
        if record["variant"] not in VARIANTS:
            fail(f"{path}:{line_number}: unknown variant {record['variant']}")
        ends[(record["variant"], record["endpoint"], record["start"])] = record
    return ends


def read_picks(path):
    chosen = []
    for line_number, line in enumerate(read_lines(path), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{line_number}: expected 5 fields, found {len(fields)}")
        chosen.append(fields)
    if not chosen:
        fail(f"{path}: no picked paths")
    return chosen


def run_paths(arguments):
    chosen = read_picks(arguments.picks)
    ends = read_ends(arguments.ends)
    work = Path(arguments.ends).parent
    reports = {variant: read_paths(work / f"paths_{variant}.rpt", 1.0, True) for variant in VARIANTS}
    signoff = read_signoff(arguments.signoff_setup, "max")
    signoff_paths = read_paths(Path(arguments.signoff_setup).parent / "setup.rpt", 1000.0, False)
    print(f"correlation: {len(chosen)} picks, {len(signoff_paths)} paths in sign-off's own report")

    out = ["Picked setup paths at SS in func, timed by the flow's timer with both timers' wires", "",
           "Variants: flow (the flow's wires and order), flow_underated (no 5% derates), flow_reread (the flow's",
           "wires read again after the constraints, as sign-off does), signoff_wires (sign-off's SS extraction),",
           "signoff_wires_underated, signoff_wires_no_crpr (no common clock credit). Times in ps.", ""]
    summary = []
    for family, endpoint, flow_start, signoff_start, reason in chosen:
        for start in sorted({flow_start, signoff_start}):
            records = {}
            for variant in VARIANTS:
                key = (variant, endpoint, start)
                if key not in ends:
                    fail(f"{arguments.ends}: no {variant} timing of {start} to {endpoint}")
                records[variant] = ends[key]
            texts = {}
            for variant in VARIANTS:
                found = [item for item in reports[variant]
                         if item["label"] == f"Variant {variant}, family {family}, start {start}"
                         and item["end"] == instance(endpoint)]
                if not found:
                    fail(f"paths_{variant}.rpt: no report of {start} to {endpoint}")
                texts[variant] = found[0]
            if endpoint not in signoff:
                fail(f"{arguments.signoff_setup}: no slack for {endpoint}")
            signoff_slack, _, signoff_worst_start = signoff[endpoint]
            same_path = signoff_worst_start == start
            flow, wires = records["flow"], records["signoff_wires"]
            out.append(f"{family}: {start} to {endpoint} ({reason})")
            lines = []
            for variant in VARIANTS:
                record = records[variant]
                lines.append([variant, f"{record['slack_ps']:.2f}", f"{record['launch_ps']:.2f}",
                              f"{record['data_cells_ps']:.2f}", f"{record['data_wires_ps']:.2f}",
                              f"{record['capture_ps']:.2f}", f"{record['crpr_ps']:.2f}", f"{record['setup_ps']:.2f}"])
            lines.append(["sign-off", f"{signoff_slack:.2f}" + ("" if same_path else " *"), "", "", "", "", "", ""])
            out += ["  " + line for line in table(
                ["variant", "slack", "launch", "data cells", "data wires", "capture", "crpr", "setup or external"],
                lines, "<>>>>>>>")]
            if not same_path:
                out.append(f"  * sign-off's worst path to this endpoint starts at {signoff_worst_start}")
            wires_effect = records["flow_reread"]["slack_ps"] - wires["slack_ps"]
            order_effect = flow["slack_ps"] - records["flow_reread"]["slack_ps"]
            timer_effect = wires["slack_ps"] - signoff_slack
            derate_flow = records["flow_underated"]["slack_ps"] - flow["slack_ps"]
            derate_signoff = records["signoff_wires_underated"]["slack_ps"] - wires["slack_ps"]
            crpr_credit = wires["slack_ps"] - records["signoff_wires_no_crpr"]["slack_ps"]
            out.append(f"  Gap {flow['slack_ps'] - signoff_slack:+.2f} ps = reading order {order_effect:+.2f} + wires "
                       f"{wires_effect:+.2f} + timer {timer_effect:+.2f}")
            out.append(f"  The derates cost {derate_flow:.2f} ps on the flow's wires and {derate_signoff:.2f} ps on "
                       f"sign-off's. The common clock credit is {flow['crpr_ps']:.2f} ps on the flow's wires and "
                       f"{crpr_credit:.2f} ps on sign-off's.")

            # Find the stages where the wires part
            _, _, parts, stages = compare_stages(texts["flow_reread"], texts["signoff_wires"])
            out.append(f"  Wires, by part: {describe_parts(parts)}")
            out += describe_stages(stages, ("flow's wires", "sign-off's wires"), 3)

            # Find the stages where the timers part, if sign-off's own report holds this path
            own = [item for item in signoff_paths
                   if item["start"] == instance(start) and item.get("end") == instance(endpoint)]
            if own:
                shared, _, parts, stages = compare_stages(texts["signoff_wires"], own[0])
                out.append(f"  Timer, against sign-off's own report of the path ({len(shared)} shared pins), by part: "
                           f"{describe_parts(parts)}")
                out += describe_stages(stages, ("flow's timer", "sign-off"), 3)
            out.append("")
            summary.append([family, instance(endpoint), f"{flow['slack_ps']:.1f}", f"{signoff_slack:.1f}",
                            f"{flow['slack_ps'] - signoff_slack:+.1f}", f"{order_effect:+.1f}", f"{wires_effect:+.1f}",
                            f"{timer_effect:+.1f}", f"{flow['crpr_ps']:.1f}", f"{crpr_credit:.1f}"])
    head = ["Where the timers part on each picked path, as shares of the gap (flow less sign-off, ps)", "",
            "order: the flow's wires read again after the constraints. wires: sign-off's SS extraction in place of",
            "the flow's, in the flow's timer. timer: sign-off's own slack against the flow's timer on sign-off's",
            "wires (cell delay, port references, libraries). crpr: the common clock credit in the flow and on",
            "sign-off's wires.", ""]
    head += table(["family", "endpoint", "flow", "sign-off", "gap", "order", "wires", "timer", "crpr flow",
                   "crpr sign-off"], summary, "<<>>>>>>>>")
    Path(arguments.report).write_text("\n".join(head + [""] + out) + "\n")
    print(f"correlation: wrote {arguments.report}")


def main():
    parser = argparse.ArgumentParser(description="Flow and sign-off slack side by side")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("table")
    command.add_argument("--flow", required=True)
    command.add_argument("--flow-report", required=True)
    command.add_argument("--signoff-setup", required=True)
    command.add_argument("--signoff-hold", required=True)
    command.add_argument("--bound", type=float, default=40.0)
    command.add_argument("--picks", required=True)
    command.add_argument("--release", required=True, help="release whose layout the timers read")
    command.add_argument("--report", required=True)
    command.set_defaults(run=run_table)
    command = commands.add_parser("paths")
    command.add_argument("--picks", required=True)
    command.add_argument("--ends", required=True)
    command.add_argument("--signoff-setup", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=run_paths)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except CorrelationError as error:
        print(f"correlation: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
