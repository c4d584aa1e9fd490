#!/usr/bin/env python3
# Counterexample of the read map proof

import argparse
import re
import sys


def top_steps(path):
    # Read the top-level values at every step of a trace, which the solver writes every 10 time units
    names = {}
    steps = []
    values = {}
    time = None
    depth = 0
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                names[words[3]] = words[4]
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(words[0][1:])
            else:
                found = re.fullmatch(r"b?([01xz]+) ?(\S+)", line.strip())
                if found and found[2] in names and "x" not in found[1] and "z" not in found[1]:
                    values[names[found[2]]] = int(found[1], 2)
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


parser = argparse.ArgumentParser()
parser.add_argument("trace")
parser.add_argument("step", type=int, help="the step of the failed assertion, as the proof's log gives it")
args = parser.parse_args()

steps = top_steps(args.trace)
if args.step >= len(steps):
    print(f"map_trace: {args.trace} ends before step {args.step}")
    sys.exit(1)
step = steps[args.step]
needed = ("reply_valid", "reply_addr_error", "outstanding", "outstanding_write", "outstanding_addr")
missing = [name for name in needed if name not in step]
if missing:
    print(f"map_trace: {args.trace} has no top-level {', '.join(missing)}")
    sys.exit(1)

# Name the read that the hub answers at the failed step
if step["reply_valid"] != 1 or step["outstanding"] != 1 or step["outstanding_write"] != 0:
    print(f"map_trace: the hub answers no read at step {args.step} of {args.trace}")
    sys.exit(1)
print(f"step {args.step}: the hub answered the read of {step['outstanding_addr']:04x} with address error "
      f"{step['reply_addr_error']}")
