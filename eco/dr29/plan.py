#!/usr/bin/env python3
# Functional ECO plan of release 1.5

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "dr25"))
import plan  # noqa: E402

NAME = "dr29 plan"
RELEASES = {"1.3": "1.4", "1.4": "1.5"}


def renamed(text):
    # The planner's lines name the start as 1.3 and the patched RTL as 1.4, so each moves one release on
    text = re.sub(r"\b(1\.[34]) synthesis\b", lambda found: f"{RELEASES[found.group(1)]} synthesis", text)
    return text.replace("release 1.4", "release 1.5").replace("eco/dr25/plan.py", "eco/dr29/plan.py")


def say(text):
    print(f"{NAME}: {renamed(text)}", flush=True)


def fail(text):
    sys.exit(f"{NAME}: FAIL, {renamed(text)}")


def report_plan(args, note, report, edit_plan):
    original_report_plan(args, note, report, edit_plan)
    path = Path(args.report)
    path.write_text(renamed(path.read_text()))


def write_tcl(path, edit_plan):
    original_write_tcl(path, edit_plan)
    Path(path).write_text(renamed(Path(path).read_text()))


# Set the planner up for the ring node alone
plan.UNITS = ("u_ring_node.",)
plan.PREFIX = "dr29_"
plan.PLAN_SEED = "dr29"
# The netlists take their seed as a default argument, bound when the planner was loaded, so the default is
# set again: a netlist on another seed would give other patterns than the proof's netlists.
plan.Netlist.__init__.__defaults__ = (plan.PLAN_SEED,)
plan.say = say
plan.fail = fail
original_report_plan = plan.report_plan
original_write_tcl = plan.write_tcl
plan.report_plan = report_plan
plan.write_tcl = write_tcl

if __name__ == "__main__":
    plan.main()
