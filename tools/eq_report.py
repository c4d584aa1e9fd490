#!/usr/bin/env python3
# Verdict and register pairs of an RTL equivalence report

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--status", type=int, required=True, help="exit status of the checker")
parser.add_argument("report")
args = parser.parse_args()

try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"rtl-equivalence: FAILED, no report ({error})")
verdict = report.get("verdict", "none")

# Name the points that differ
if verdict == "NOT-EQUIVALENT":
    points = [difference["golden"] for difference in report["comparison"]["differences"]]
    print(f"rtl-equivalence: NOT EQUIVALENT at {len(points)} points: {', '.join(points[:8])}")
    sys.exit(1)
if verdict != "EQUIVALENT" or args.status != 0:
    reasons = "; ".join(reason.get("detail", "") for reason in report.get("reasons", []))
    sys.exit(f"rtl-equivalence: FAILED, no answer (exit {args.status}, {verdict}): {reasons}")

# Require each register to pair with the one of its own name
registers = report["registers"]
unpaired = registers["unpaired"]
print(f"rtl-equivalence: {registers['paired']} register bits paired, {unpaired[0]} golden and {unpaired[1]} "
      f"candidate bits without a partner, {registers['renamed_count']} paired under another name")
for golden, candidate in registers["renamed"][:10]:
    print(f"    {golden} paired with {candidate}")
if registers["renamed_count"] or any(unpaired):
    sys.exit("rtl-equivalence: FAILED, every register must pair with the one of its own name")
print(f"rtl-equivalence: PASSED, {report['claim']}")
