#!/usr/bin/env python3
# Router markers against those of the start

import argparse
import sys


def read_markers(path):
    # Each marker as its type, sources and box, in the order of the report
    markers = []
    entry = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("violation type:"):
                entry = [stripped]
            elif stripped.startswith(("srcs:", "bbox =")) and entry:
                entry.append(stripped)
                if stripped.startswith("bbox ="):
                    markers.append(" | ".join(entry))
                    entry = []
            else:
                sys.exit(f"route_markers: FAIL, {path} line {number} is unreadable: {stripped!r}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="router report of the start layout")
    parser.add_argument("reports", nargs="+", help="router reports of the ECO's routing steps")
    args = parser.parse_args()

    start = set(read_markers(args.start))
    print(f"route_markers: {len(start)} markers in {args.start}")
    failed = False
    for path in args.reports:
        markers = read_markers(path)
        added = [marker for marker in markers if marker not in start]
        gone = len(start - set(markers))
        print(f"route_markers: {path}: {len(markers)} markers, {len(added)} added, {gone} of the start's gone")
        for marker in added[:10]:
            print(f"route_markers:   added {marker}")
        failed = failed or bool(added)
    print("route_markers: FAIL, the routing added markers" if failed else "route_markers: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
