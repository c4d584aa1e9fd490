#!/usr/bin/env python3
# Turn one SRAM of the placed layout a quarter turn

import re
import sys

MACRO = "fakeram_256x128"


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/2_place.def"
    with open(path) as text:
        content = text.read()

    # Find the SRAM nearest the south-west corner
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+" + MACRO + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+)(\w+)",
                         re.M)
    placed = [(int(match.group(4)), int(match.group(3)), match) for match in pattern.finditer(content)]
    if not placed:
        sys.exit(f"turn_macro: no placed {MACRO} in {path}")
    y, x, match = min(placed, key=lambda entry: entry[:2])

    # Turn it east
    content = content[:match.start(5)] + "E" + content[match.end(5):]
    with open(path, "w") as out:
        out.write(content)
    print(f"turn_macro: {match.group(2)} at ({x}, {y}) turned from {match.group(5)} to E in {path}")


if __name__ == "__main__":
    main()
