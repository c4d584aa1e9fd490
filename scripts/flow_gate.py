#!/usr/bin/env python3
# Flow gate on the routed block

import os
import re
import sys

# Only the router's violations and negative slack may stand in the pending list. The structural checks
# below must be clean in every landing.
LISTABLE = ("flow-router-drc", "flow-setup", "flow-hold")
STRUCTURAL = {
    "unmatched_constraints": "constraint names that match nothing",
    "unconstrained_endpoints": "unconstrained endpoints",
    "placement_failures": "failed placement checks",
    "illegal_macros": "illegal macros",
    "unconnected_supplies": "unconnected supplies",
    "unrouted_nets": "unrouted nets",
}
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?$")
# A new layout is judged on its own routes, so its gate reads only its own rows. The plain rows stay for the
# L and its ECOs.
NEW_LAYOUTS = ("rect",)


class Gate:
    def __init__(self):
        self.faults = []

    def say(self, text):
        print(f"flow_gate: {text}", flush=True)

    def fail(self, text):
        self.faults.append(text)
        self.say(f"FAIL {text}")


def read_pending(path, gate, flow):
    """Rows of the project's own flow keys, as {key: (figure, reason)}.

    A named flow reads the rows of every flow, and its own rows (NAME-flow-...) over them. A flow of a new
    layout reads its own rows alone.
    """
    rows = {}
    own = {}
    if not os.path.exists(path):
        gate.fail(f"{path} is missing")
        return rows
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            key = words[0]
            mine = flow is not None and key.startswith(f"{flow}-flow-")
            if mine:
                key = key[len(flow) + 1:]
            elif not key.startswith("flow-") or flow in NEW_LAYOUTS:
                continue
            if key not in LISTABLE:
                gate.fail(f"{path} line {number}: {key} cannot be listed, only {', '.join(LISTABLE)}")
                continue
            if len(words) < 3 or not NUMBER.match(words[1]):
                gate.fail(f"{path} line {number}: {key} needs a figure and a reason")
                continue
            (own if mine else rows)[key] = (float(words[1]), " ".join(words[2:]))
    rows.update(own)
    return rows


def count_router_violations(path, gate):
    if not os.path.exists(path):
        gate.fail(f"{path} is missing")
        return None
    violations = 0
    boxes = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("violation type:"):
                violations += 1
            elif stripped.startswith("bbox ="):
                boxes += 1
            elif not stripped.startswith("srcs:"):
                gate.fail(f"{path} line {number} is unreadable: {stripped!r}")
                return None
    if boxes != violations:
        gate.fail(f"{path} has {violations} violations but {boxes} boxes")
        return None
    return violations


def read_summary(path, gate):
    if not os.path.exists(path):
        gate.fail(f"{path} is missing")
        return {}
    with open(path) as text:
        words = text.read().split()
    figures = dict(zip(words[1::2], words[2::2]))
    found = {}
    for name in ("setup_wns_ps", "hold_wns_ps"):
        if name not in figures or not NUMBER.match(figures[name]):
            gate.fail(f"{path} has no readable {name}")
        else:
            found[name] = float(figures[name])
    return found


def read_checks(path, gate):
    if not os.path.exists(path):
        gate.fail(f"{path} is missing, so the final step did not run its checks")
        return {}
    found = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in STRUCTURAL or not words[1].isdigit():
                gate.fail(f"{path} line {number} is unreadable: {line.strip()!r}")
                continue
            found[words[0]] = int(words[1])
    for name in STRUCTURAL:
        if name not in found:
            gate.fail(f"{path} does not report {name}")
    return found


def judge(gate, rows, key, missed, figure, worse, label, flow=None):
    """Pass a miss only where its row lists it with a figure no better than the one measured."""
    listed = rows.get(key)
    if not missed:
        if listed:
            row = f"{flow}-{key}" if flow in NEW_LAYOUTS else key
            gate.fail(f"{label} is met ({figure:g}), so the row {row} must go from the pending list")
        else:
            gate.say(f"{label}: {figure:g}, ok")
        return
    if not listed:
        row = f"{flow}-{key}" if flow else key
        gate.fail(f"{label}: {figure:g}, not in the pending list (a row '{row} {figure:g} REASON' would list it)")
    elif worse(figure, listed[0]):
        gate.fail(f"{label}: {figure:g}, worse than the {listed[0]:g} that the pending list gives")
    else:
        gate.say(f"{label}: {figure:g}, listed as pending ({listed[1]})")


def main():
    if len(sys.argv) not in (3, 5, 6):
        print("usage: flow_gate.py PNR_DIR PENDING [ROUTE_STEP FINAL_STEP [FLOW]]", file=sys.stderr)
        return 2
    pnr_dir, pending = sys.argv[1:3]
    route_step, final_step = sys.argv[3:5] if len(sys.argv) >= 5 else ("5_route", "6_final")
    flow = sys.argv[5] if len(sys.argv) == 6 else None
    reports = os.path.join(pnr_dir, "reports")
    gate = Gate()
    if flow in NEW_LAYOUTS:
        gate.say(f"reading {reports} against the rows of {flow} alone in {pending}")
    else:
        gate.say(f"reading {reports} against {pending}" + (f", with the rows of {flow}" if flow else ""))
    rows = read_pending(pending, gate, flow)

    # Router violations
    violations = count_router_violations(os.path.join(reports, f"{route_step}_drc.rpt"), gate)
    if violations is not None:
        judge(gate, rows, "flow-router-drc", violations > 0, violations,
              lambda measured, listed: measured > listed, "router DRC violations", flow)

    # Worst slacks of the final step
    summary = read_summary(os.path.join(reports, f"{final_step}_summary.txt"), gate)
    for name, key, label in (("setup_wns_ps", "flow-setup", "worst setup slack (ps)"),
                             ("hold_wns_ps", "flow-hold", "worst hold slack (ps)")):
        if name in summary:
            judge(gate, rows, key, summary[name] < 0, summary[name],
                  lambda measured, listed: measured < listed, label, flow)

    # Structural checks of the final step
    checks = read_checks(os.path.join(reports, f"{final_step}_checks.txt"), gate)
    for name, label in STRUCTURAL.items():
        if name in checks:
            if checks[name]:
                gate.fail(f"{label}: {checks[name]}")
            else:
                gate.say(f"{label}: 0, ok")

    if gate.faults:
        gate.say(f"FAIL, {len(gate.faults)} findings")
        return 1
    gate.say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
