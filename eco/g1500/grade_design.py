#!/usr/bin/env python3
# Design file of the speed grade

import json
import sys

source, period_ns, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(source))

# Set the functional clk_la period, which the bench and the power workload read
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_la"]
if len(clocks) != 1:
    sys.exit(f"grade_design: {source} has {len(clocks)} clk_la entries")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"grade_design: wrote {target} with clk_la at {period_ns} ns")
