#!/usr/bin/env python3
# Scan links under the hold margin in shift mode

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"(\w+) (slow|fast) (setup|hold) (-?\d+(?:\.\d+)?) (\w+) (\S+) (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, help="endpoint list of a shift-mode timing run")
    parser.add_argument("--margin", type=float, required=True, help="hold margin in ps")
    parser.add_argument("--out", required=True, help="scan inputs that need a hold buffer, one a line")
    args = parser.parse_args()

    # Read the worst hold slack of every endpoint at either corner
    worst = {}
    for number, line in enumerate(Path(args.endpoints).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = LINE.match(line.strip())
        if not found:
            sys.exit(f"shift_links: FAIL, {args.endpoints} line {number} is unreadable: {line!r}")
        mode, corner, check, slack, family, endpoint, start = found.groups()
        if mode != "shift":
            sys.exit(f"shift_links: FAIL, {args.endpoints} line {number} is of mode {mode}, not shift")
        if check == "hold":
            worst[endpoint] = min(float(slack), worst.get(endpoint, float("inf")))
    print(f"shift_links: {len(worst)} endpoints under {args.margin:g} ps of hold slack in {args.endpoints}")

    # Take the scan inputs under the margin, and fail on any other endpoint that misses hold, since a buffer
    # ahead of a scan input cannot mend it
    links = sorted(endpoint for endpoint, slack in worst.items()
                   if endpoint.endswith("/SI") and slack < args.margin)
    others = sorted((slack, endpoint) for endpoint, slack in worst.items()
                    if not endpoint.endswith("/SI") and slack < 0)
    for endpoint in links:
        print(f"shift_links: {endpoint} at {worst[endpoint]:.1f} ps takes a hold buffer")
    Path(args.out).write_text("".join(f"{endpoint}\n" for endpoint in links))
    print(f"shift_links: wrote {len(links)} scan inputs to {args.out}")
    if others:
        for slack, endpoint in others:
            print(f"shift_links: {endpoint} misses hold by {-slack:.1f} ps and is no scan input")
        sys.exit(f"shift_links: FAIL, {len(others)} endpoints other than scan inputs miss hold in shift mode")


if __name__ == "__main__":
    main()
