#!/usr/bin/env python3
# Counterexample of the limit compare proof

import argparse
import re
import sys


def first_step(path):
    # Read the top-level values at the first step of a trace
    names = {}
    values = {}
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
            elif words[0].startswith("#") and words[0] != "#0":
                break
            else:
                found = re.fullmatch(r"b([01]+) (\S+)", line.strip())
                if found and found[2] in names:
                    values[names[found[2]]] = int(found[1], 2)
    return values


parser = argparse.ArgumentParser()
parser.add_argument("trace")
args = parser.parse_args()

values = first_step(args.trace)
missing = [name for name in ("count", "limit", "reached") if name not in values]
if missing:
    sys.exit(f"compare_trace: FAIL, {args.trace} has no {', '.join(missing)}")

count, limit, reached = values["count"], values["limit"], values["reached"]
expected = int(count >= limit)
differing = (count ^ limit).bit_length() - 1
print(f"compare_trace: count 0x{count:08x}, limit 0x{limit:08x}, tree {reached}, count >= limit {expected}, "
      f"highest differing bit {differing}")
if reached == expected:
    sys.exit("compare_trace: FAIL, the trace does not break the property")
