#!/usr/bin/env python3
# Padded cell list

import gzip
import re
import sys

HEAD = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\s*direction\s*:\s*"?(\w+)"?')


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def signal_pins(path):
    """Count the signal pins of every cell in one Liberty file."""
    counts = {}
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    with open_liberty(path) as text:
        for line in text:
            match = HEAD.match(line)
            if match and depth == 1 and match.group(1) == "cell":
                cell = match.group(2)
                counts[cell] = 0
            elif match and cell and depth == 2 and match.group(1) == "pin":
                pin = match.group(2)
                pin_depth = depth + 1
            elif pin and depth == pin_depth:
                found = DIRECTION.match(line)
                if found and found.group(1) in ("input", "output", "inout"):
                    counts[cell] += 1
                    pin = None
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return counts


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: padded_cells.py MIN_PINS OUT LIBERTY...")
    least = int(sys.argv[1])
    counts = {}
    for path in sys.argv[3:]:
        print(f"padded_cells: reading {path}")
        counts.update(signal_pins(path))
    if not counts:
        sys.exit("padded_cells: no cells found")
    padded = sorted(name for name, count in counts.items() if count >= least)
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(padded) + "\n")
    print(f"padded_cells: {len(padded)} of {len(counts)} cells have {least} or more signal pins")


if __name__ == "__main__":
    main()
