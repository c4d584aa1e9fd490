#!/usr/bin/env python3
# Minimum clock period of a timing model

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty view of the block")
    parser.add_argument("--clock", required=True, help="clock pin")
    parser.add_argument("--max-ps", type=float, required=True, help="period that the model must meet")
    args = parser.parse_args()

    # Collect the minimum_period constraints related to the clock pin
    try:
        text = open(args.lib).read()
    except OSError as error:
        sys.exit(f"liberty_min_period: FAIL, cannot read {args.lib}: {error}")
    periods = []
    for block in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}\s*\n", text, re.S):
        body = block.group(1)
        if "minimum_period" not in body:
            continue
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        if not related or related.group(1) != args.clock:
            continue
        values = re.findall(r'values\s*\(\s*"([^"]+)"\s*\)', body)
        if not values:
            sys.exit(f"liberty_min_period: FAIL, a minimum_period of {args.clock} has no value")
        periods.extend(float(value) for value in values)
    if not periods:
        sys.exit(f"liberty_min_period: FAIL, {args.lib} gives no minimum period for {args.clock}")

    # Judge the largest against the period
    period = max(periods)
    print(f"liberty_min_period: {args.lib} gives {args.clock} a minimum period of {period:.1f} ps")
    if period > args.max_ps:
        sys.exit(f"liberty_min_period: FAIL, {period:.1f} ps is over {args.max_ps:g} ps")
    print(f"liberty_min_period: PASS, at most {args.max_ps:g} ps")


if __name__ == "__main__":
    main()
