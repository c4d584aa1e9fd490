#!/usr/bin/env python3
# Add router violations to the flow's report, more than the pending list allows

import os
import sys


def main():
    pnr_dir = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
    pending = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"
    route_step = sys.argv[3] if len(sys.argv) > 3 else "5_route"

    # Read the count that the pending list allows
    allowed = 0
    with open(pending) as text:
        for line in text:
            words = line.split()
            if len(words) > 1 and words[0] == "flow-router-drc":
                allowed = int(float(words[1]))

    # Append one more short than that
    report = os.path.join(pnr_dir, "reports", f"{route_step}_drc.rpt")
    with open(report, "a") as out:
        for index in range(allowed + 1):
            y = 20.0 + 0.2 * index
            out.write("violation type: Short\n"
                      "\tsrcs: net:planted_a net:planted_b\n"
                      f"\tbbox = (30.0000, {y:.4f}) - (30.0400, {y + 0.0180:.4f}) on Layer M2\n")
    print(f"route_violation: added {allowed + 1} shorts to {report}, where the pending list allows {allowed}")


if __name__ == "__main__":
    main()
