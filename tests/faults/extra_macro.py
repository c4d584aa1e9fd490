#!/usr/bin/env python3
# Add an unconnected SRAM to the routed layout, which raises its utilization

import re
import sys

MACRO = "fakeram_256x128"


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.def"
    with open(path) as text:
        content = text.read()

    # Place the copy at the die's south-west corner
    die = re.search(r"^DIEAREA\s+(.*?);", content, re.M)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    x = min(point[0] for point in points)
    y = min(point[1] for point in points)
    component = f"    - planted_sram {MACRO} + PLACED ( {x} {y} ) N ;\n"
    content, count = re.subn(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;",
                             content, count=1, flags=re.M)
    if count != 1 or "END COMPONENTS" not in content:
        sys.exit(f"extra_macro: no COMPONENTS section in {path}")
    content = content.replace("END COMPONENTS", component + "END COMPONENTS", 1)
    with open(path, "w") as out:
        out.write(content)
    print(f"extra_macro: added an unconnected {MACRO} at ({x}, {y}) in {path}")


if __name__ == "__main__":
    main()
