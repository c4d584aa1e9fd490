#!/usr/bin/env python3
# Lay a signal wire on a reserved M6 track of the routed layout

import math
import re
import sys

LAYER = "M6"
RESERVED_EVERY = 4


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.def"
    with open(path) as text:
        content = text.read()

    # Read the die and the layer's horizontal tracks
    die = re.search(r"^DIEAREA\s+(.*?);", content, re.M)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    x_min, x_max = min(x for x, _ in points), max(x for x, _ in points)
    y_min = min(y for _, y in points)
    tracks = re.search(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+" + LAYER + r"\s*;", content, re.M)
    if tracks is None:
        sys.exit(f"reserved_track_wire: {path} has no Y tracks on {LAYER}")
    start, count, step = (int(value) for value in tracks.groups())

    # Take a reserved track low in the south arm, counted from the first track inside the die
    first = start + max(0, math.ceil((y_min - start) / step)) * step
    track = first + 10 * RESERVED_EVERY * step
    if track >= start + count * step:
        sys.exit(f"reserved_track_wire: {path} has too few {LAYER} tracks")

    # Add a net with one wire along the track
    wire = (f"    - planted_reserved_wire + USE SIGNAL\n"
            f"      + ROUTED {LAYER} ( {x_min + 2000} {track} ) ( {x_max - 2000} {track} ) ;\n")
    content = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", content, count=1, flags=re.M)
    content = content.replace("END NETS", wire + "END NETS", 1)
    with open(path, "w") as out:
        out.write(content)
    print(f"reserved_track_wire: {LAYER} wire on the reserved track at y {track / 1000:.3f} um in {path}")


if __name__ == "__main__":
    main()
