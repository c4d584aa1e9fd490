#!/usr/bin/env python3
# Add router violations to the flow's report, more than the pending list allows

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import flow_gate  # noqa: E402


def main():
    pnr_dir = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
    pending = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"
    route_step = sys.argv[3] if len(sys.argv) > 3 else "5_route"
    flow = sys.argv[4] if len(sys.argv) > 4 else None

    # Read the count that the pending list allows, as the gate of the flow reads it
    gate = flow_gate.Gate()
    rows = flow_gate.read_pending(pending, gate, flow)
    if gate.faults:
        sys.exit(f"route_violation: {pending} is unreadable")
    allowed = int(rows.get("flow-router-drc", (0,))[0])

    # Append one more short than that
    report = os.path.join(pnr_dir, "reports", f"{route_step}_drc.rpt")
    with open(report, "a") as out:
        for index in range(allowed + 1):
            y = 20.0 + 0.2 * index
            out.write("violation type: Short\n"
                      "\tsrcs: net:planted_a net:planted_b\n"
                      f"\tbbox = (30.0000, {y:.4f}) - (30.0400, {y + 0.0180:.4f}) on Layer M2\n")
    shorts = "short" if allowed == 0 else "shorts"
    print(f"route_violation: added {allowed + 1} {shorts} to {report}, where the pending list allows {allowed}")


if __name__ == "__main__":
    main()
