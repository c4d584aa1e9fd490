include = "signoff/foraker_ela_1500.limits.toml"
name = "foraker_ela_1500-r15"
design = "build/dr29/design.json"
patience = 3

# Release 1.5: a read's address error counted whether or not its reply is in time, by a functional ECO on the
# routed release 1.4 block, proved against the resynthesized 1.5 RTL and run with the bench of release 1.5;
# shift mode times the registers behind the clock gates
[files]
synth = "build/dr29/synth/foraker_ela.v"
def = "build/dr29/pnr/final.def"
gds = "build/dr29/pnr/final.gds"

# The ECO adds no register, so the clock tree is kept with the placement. The placement check lists the cells
# that the plan removes, since a removed cell counts as moved.
[frozen]
start = "build/dr25/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_069876_",
    "_069880_",
    "_069886_",
    "_069891_",
    "_069894_",
    "_069896_",
    "_069897_",
    "_069898_",
    "_069902_",
    "_069907_",
    "_069913_",
    "_069918_",
    "_069923_",
    "_069926_",
    "_069927_",
    "_069928_",
    "_069933_",
    "_069939_",
    "_069944_",
    "_069946_",
    "_069947_",
    "_069948_",
    "_069949_",
    "_069951_",
    "_069952_",
    "_069953_",
    "_080076_",
    "hold16346",
    "rebuffer4839"
]
reason = "the 29 gates that the 1.5 plan removes from the ring node, whose functions changed"

# Bounds of the ECO, derived in the specification from its plan: no start cell moves, the registers and gates
# of the plan come with the scan-link and hold buffers, the plan's removed gates go, the swapped start cells,
# and the nets that the steps create, mark or empty, with those that the router moved to make way
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 47

[[goal]]
figure = "cells_removed"
max = 29

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 149

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["build/dr29/src/constraints/foraker_ela.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/dr29/src/constraints/foraker_ela.sdc"]
vars = { MODE = "shift" }

# Port budgets in scan shift
[[timing.port]]
name = ["obs*"]
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["chan_out_req*"]
modes = ["shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["ring*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# scan_en is held in functional mode and is a static input with the scan ports' share in scan shift
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0.0, 20.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis; functional mode holds scan_en low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["chan_out_ack", "chan_in_req"]
reason = "outbound acknowledges and inbound requests come from partners in other clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.cmd_rptr_gray", "u_ring_bridge.cmd_wptr_gray", "u_ring_bridge.resp_rptr_gray", "u_ring_bridge.resp_wptr_gray"]
reason = "Gray-coded FIFO pointers of the ring bridge, one bit changes a step"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.cmd_mem", "u_ring_bridge.resp_mem"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_la_n", "rst_ring_n"]
reason = "external resets, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_ring_bridge.ring_side_ready"]
reason = "the ring side's ready flag clears the clk_la pointers of the bridge through a reset synchronizer, asserted asynchronously and released synchronously"

# Hand-off views of release 1.5, compared with the ones that make dr29-views has just built
[[rebuilt]]
committed = "views/1.5/foraker_ela.lef"
built = "build/dr29/views/foraker_ela.lef"

[[rebuilt]]
committed = "views/1.5/foraker_ela_slow.lib"
built = "build/dr29/views/foraker_ela_slow.lib"

[[rebuilt]]
committed = "views/1.5/foraker_ela_fast.lib"
built = "build/dr29/views/foraker_ela_fast.lib"

# Faults of the project's own checks, planted in the layout of release 1.5 and its RTL
# A command that reads the layout names its input with make's -o, so that make takes the built file as it
# is and does not rebuild the layout, whose databases the copy leaves out. The scan faults read the chain
# list that the ECO wrote with its layout, since the new flops lengthen some chains.
[[fault]]
name = "unreset_channel_request"
patch = "tests/faults/unreset_channel_request.patch"
command = "make dr29-xprop-rtl"
says = "xprop: RTL run FAILED"
needs = []

[[fault]]
name = "broken_scan_link"
build = "python3 tests/faults/break_scan_link.py build/dr29/pnr/final.v build/dr29/pnr/scan_chains.txt"
command = "make -o build/dr29/pnr/final.v -o build/dr29/pnr/scan_chains.txt scan-sim SCAN_NETLIST=build/dr29/pnr/final.v SCAN_CHAINS=build/dr29/pnr/scan_chains.txt"
says = "scan: 1 of 21 chains failed"
needs = ["build/dr29/pnr/final.v", "build/dr29/pnr/scan_chains.txt"]

[[fault]]
name = "planted_rule_violations"
build = "python3 tests/cases/plant_rule_faults.py build/dr29/pnr/final.def build/dr29/pnr/final.def"
command = "make rule-report RULE_DEF=build/dr29/pnr/final.def"
says = "rule_report: FAIL"
needs = ["build/dr29/pnr/final.def"]

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/reserved_track_wire.py build/dr29/pnr/final.def"
command = "make -o build/dr29/pnr/final.def reserved-track-drc VIEW_DEF=build/dr29/pnr/final.def"
says = "reserved_track_drc: FAIL, wires on the reserved tracks add 1 violations"
needs = ["build/dr29/pnr/final.def"]

[[fault]]
name = "turned_macro"
build = "python3 tests/faults/turn_macro.py build/dr29/pnr/final.def"
command = "make check-floorplan FLOORPLAN_DEF=build/dr29/pnr/final.def FLOORPLAN_CHAINS=build/dr29/pnr/scan_chains.txt"
says = "check_floorplan: FAIL in macros"
needs = ["build/dr29/pnr/final.def", "build/dr29/pnr/scan_chains.txt", "build/pnr/floorplan.json"]

[[fault]]
name = "extra_sram"
build = "python3 tests/faults/extra_macro.py build/dr29/pnr/final.def"
command = "make block-figures FIGURE_DEF=build/dr29/pnr/final.def FIGURE_SDC=build/dr29/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr29/design.json"
says = "block_figures: FAIL utilization_pct"
needs = ["build/dr29/pnr/final.def", "build/dr29/src/constraints/foraker_ela.sdc", "build/dr29/design.json"]
release = true

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/swap_to_slvt.py build/dr29/pnr/final.def"
command = "make block-figures FIGURE_DEF=build/dr29/pnr/final.def FIGURE_SDC=build/dr29/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr29/design.json"
says = "block_figures: FAIL slvt_pct"
needs = ["build/dr29/pnr/final.def", "build/dr29/src/constraints/foraker_ela.sdc", "build/dr29/design.json"]
release = true

[[fault]]
name = "weak_clock_branch"
build = "python3 tests/faults/weaken_clock_branch.py build/dr29/pnr/final.def"
command = "make block-figures FIGURE_DEF=build/dr29/pnr/final.def FIGURE_SDC=build/dr29/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr29/design.json"
says = "block_figures: FAIL clk_la_skew_func_slow_ps"
needs = ["build/dr29/pnr/final.def", "build/dr29/src/constraints/foraker_ela.sdc", "build/dr29/design.json"]
release = true

[[fault]]
name = "router_violations"
build = "python3 tests/faults/route_violation.py build/dr29/pnr signoff/pending 3_route"
command = "python3 scripts/flow_gate.py build/dr29/pnr signoff/pending 3_route 6_time dr29"
says = "flow_gate: FAIL router DRC violations"
needs = ["build/dr29/pnr/reports/3_route_drc.rpt", "build/dr29/pnr/reports/6_time_summary.txt", "build/dr29/pnr/reports/6_time_checks.txt"]

# A design file whose clk_la period the port registers cannot meet, at 5% of it
[[fault]]
name = "port_registers_at_short_period"
build = "python3 eco/g1500/grade_design.py build/dr29/design.json 0.3 build/dr29/design.json"
command = "make block-figures FIGURE_DEF=build/dr29/pnr/final.def FIGURE_SDC=build/dr29/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr29/design.json"
says = "block_figures: FAIL port_arrival_off_mean_func_slow_ps"
needs = ["build/dr29/pnr/final.def", "build/dr29/src/constraints/foraker_ela.sdc", "build/dr29/design.json"]
release = true

# An inverter without a load, planted in the 1.5 layout
[[fault]]
name = "loadless_driver"
build = "python3 tests/faults/plant_loadless_driver.py build/dr29/pnr/final.def"
command = "make loadless-drivers LOADLESS_DEF=build/dr29/pnr/final.def CHECK_DIR=build/dr29/checks"
says = "loadless_planted_inv (INVx1_ASAP7_75t_R) Y drives net loadless_planted_net without a load"
needs = ["build/dr29/pnr/final.def"]

# A slow timing model whose minimum clk_la period misses the grade
[[fault]]
name = "model_period_over_grade"
build = "python3 tests/faults/raise_model_period.py views/1.5/foraker_ela_slow.lib clk_la 670.0"
command = "make dr29-model-period"
says = "liberty_min_period: FAIL, 670.0 ps is over 666.6 ps"
needs = ["views/1.5/foraker_ela_slow.lib"]
