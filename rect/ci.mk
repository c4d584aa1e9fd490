# Checks of release 2.0 on every landing

.PHONY: ci-rect

# Check release 2.0: the 1.5 bench on the 2.0 RTL under sign-off and in make's runs with the DR-27 and DR-28
# assertions, the compare proof and the equivalence with the 1.5 RTL with their planted faults, the flow at
# full size through detailed routing, early sign-off on the placed database, the floorplan and scan check, the
# equivalence of the routed netlist and the rect flow gate with its planted fault
ci-rect: rect-ci-function rect-bench rect-compare-proof rect-compare-proof-bad rect-rtl-equivalence \
    rect-rtl-equivalence-bad rect-final rect-early rect-check-floorplan rect-check-floorplan-cases rect-equivalence \
    rect-flow-gate rect-flow-gate-bad

# Plant the router violations in the reports of this landing's route, once the gate has read them
rect-flow-gate-bad: rect-flow-gate
