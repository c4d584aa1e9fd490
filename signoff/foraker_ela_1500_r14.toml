include = "signoff/foraker_ela_1500.limits.toml"
name = "foraker_ela_1500-r14"
design = "build/dr25/design.json"
patience = 3

# Release 1.4: ring replies exact or flagged at any clk_la period, by a functional ECO with added registers on
# the routed release 1.3 block, proved against the resynthesized 1.4 RTL and run with the bench of release 1.4
[files]
synth = "build/dr25/synth/foraker_ela.v"
def = "build/dr25/pnr/final.def"
gds = "build/dr25/pnr/final.gds"

# The clock tree is not kept, because the added registers are new sinks of both clocks. No start cell moves,
# and the placement check lists the cells that the plan removes, since a removed cell counts as moved.
[frozen]
start = "build/compare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_059757_",
    "_059758_",
    "_059759_",
    "_059760_",
    "_059761_",
    "_059762_",
    "_060118_",
    "_060124_",
    "_060125_",
    "_060127_",
    "_060139_",
    "_060147_",
    "_060150_",
    "_060151_",
    "_060153_",
    "_060156_",
    "_060159_",
    "_060162_",
    "_060165_",
    "_060168_",
    "_060171_",
    "_060174_",
    "_060177_",
    "_060748_",
    "_060758_",
    "_061650_",
    "_061651_",
    "_061653_",
    "_078896_",
    "_078898_"
]
reason = "the 30 gates that the 1.4 plan removes from the ring node and bridge, whose functions changed"

# Bounds of the ECO, derived in the specification from its plan: no start cell moves, the registers and gates
# of the plan come with the scan-link and hold buffers, the plan's removed gates go, the swapped start cells,
# and the nets that the steps create, mark or empty, with those that the router moved to make way
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 415

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 764

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["build/g1500/src/constraints/foraker_ela.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/g1500/src/constraints/foraker_ela.sdc"]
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

# Hand-off views of release 1.4, compared with the ones that make dr25-views has just built
[[rebuilt]]
committed = "views/1.4/foraker_ela.lef"
built = "build/dr25/views/foraker_ela.lef"

[[rebuilt]]
committed = "views/1.4/foraker_ela_slow.lib"
built = "build/dr25/views/foraker_ela_slow.lib"

[[rebuilt]]
committed = "views/1.4/foraker_ela_fast.lib"
built = "build/dr25/views/foraker_ela_fast.lib"

# Faults of the project's own checks, planted in the layout of release 1.4 and its RTL
# A command that reads the layout names its input with make's -o, so that make takes the built file as it
# is and does not rebuild the layout, whose databases the copy leaves out. The scan faults read the chain
# list that the ECO wrote with its layout, since the new flops lengthen some chains.
[[fault]]
name = "unreset_channel_request"
patch = "tests/faults/unreset_channel_request.patch"
command = "make dr25-xprop-rtl"
says = "xprop: RTL run FAILED"
needs = []

[[fault]]
name = "broken_scan_link"
build = "python3 tests/faults/break_scan_link.py build/dr25/pnr/final.v build/dr25/pnr/scan_chains.txt"
command = "make -o build/dr25/pnr/final.v -o build/dr25/pnr/scan_chains.txt scan-sim SCAN_NETLIST=build/dr25/pnr/final.v SCAN_CHAINS=build/dr25/pnr/scan_chains.txt"
says = "scan: 1 of 21 chains failed"
needs = ["build/dr25/pnr/final.v", "build/dr25/pnr/scan_chains.txt"]

[[fault]]
name = "planted_rule_violations"
build = "python3 tests/cases/plant_rule_faults.py build/dr25/pnr/final.def build/dr25/pnr/final.def"
command = "make rule-report RULE_DEF=build/dr25/pnr/final.def"
says = "rule_report: FAIL"
needs = ["build/dr25/pnr/final.def"]

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/reserved_track_wire.py build/dr25/pnr/final.def"
command = "make -o build/dr25/pnr/final.def reserved-track-drc VIEW_DEF=build/dr25/pnr/final.def"
says = "reserved_track_drc: FAIL, wires on the reserved tracks add 1 violations"
needs = ["build/dr25/pnr/final.def"]

[[fault]]
name = "turned_macro"
build = "python3 tests/faults/turn_macro.py build/dr25/pnr/final.def"
command = "make check-floorplan FLOORPLAN_DEF=build/dr25/pnr/final.def FLOORPLAN_CHAINS=build/dr25/pnr/scan_chains.txt"
says = "check_floorplan: FAIL in macros"
needs = ["build/dr25/pnr/final.def", "build/dr25/pnr/scan_chains.txt", "build/pnr/floorplan.json"]

[[fault]]
name = "extra_sram"
build = "python3 tests/faults/extra_macro.py build/dr25/pnr/final.def"
command = "make block-figures FIGURE_DEF=build/dr25/pnr/final.def FIGURE_SDC=build/g1500/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr25/design.json"
says = "block_figures: FAIL utilization_pct"
needs = ["build/dr25/pnr/final.def", "build/g1500/src/constraints/foraker_ela.sdc", "build/dr25/design.json"]
release = true

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/swap_to_slvt.py build/dr25/pnr/final.def"
command = "make block-figures FIGURE_DEF=build/dr25/pnr/final.def FIGURE_SDC=build/g1500/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr25/design.json"
says = "block_figures: FAIL slvt_pct"
needs = ["build/dr25/pnr/final.def", "build/g1500/src/constraints/foraker_ela.sdc", "build/dr25/design.json"]
release = true

[[fault]]
name = "weak_clock_branch"
build = "python3 tests/faults/weaken_clock_branch.py build/dr25/pnr/final.def"
command = "make block-figures FIGURE_DEF=build/dr25/pnr/final.def FIGURE_SDC=build/g1500/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr25/design.json"
says = "block_figures: FAIL clk_la_skew_func_slow_ps"
needs = ["build/dr25/pnr/final.def", "build/g1500/src/constraints/foraker_ela.sdc", "build/dr25/design.json"]
release = true

[[fault]]
name = "router_violations"
build = "python3 tests/faults/route_violation.py build/dr25/pnr signoff/pending 3_route"
command = "python3 scripts/flow_gate.py build/dr25/pnr signoff/pending 3_route 6_time dr25"
says = "flow_gate: FAIL router DRC violations"
needs = ["build/dr25/pnr/reports/3_route_drc.rpt", "build/dr25/pnr/reports/6_time_summary.txt", "build/dr25/pnr/reports/6_time_checks.txt"]

# A design file whose clk_la period the port registers cannot meet, at 5% of it
[[fault]]
name = "port_registers_at_short_period"
build = "python3 eco/g1500/grade_design.py build/dr25/design.json 0.3 build/dr25/design.json"
command = "make block-figures FIGURE_DEF=build/dr25/pnr/final.def FIGURE_SDC=build/g1500/src/constraints/foraker_ela.sdc FIGURE_DESIGN=build/dr25/design.json"
says = "block_figures: FAIL port_arrival_off_mean_func_slow_ps"
needs = ["build/dr25/pnr/final.def", "build/g1500/src/constraints/foraker_ela.sdc", "build/dr25/design.json"]
release = true

# An inverter without a load, planted in the 1.4 layout
[[fault]]
name = "loadless_driver"
build = "python3 tests/faults/plant_loadless_driver.py build/dr25/pnr/final.def"
command = "make loadless-drivers LOADLESS_DEF=build/dr25/pnr/final.def CHECK_DIR=build/dr25/checks"
says = "loadless_planted_inv (INVx1_ASAP7_75t_R) Y drives net loadless_planted_net without a load"
needs = ["build/dr25/pnr/final.def"]

# A slow timing model whose minimum clk_la period misses the grade
[[fault]]
name = "model_period_over_grade"
build = "python3 tests/faults/raise_model_period.py views/1.4/foraker_ela_slow.lib clk_la 670.0"
command = "make dr25-model-period"
says = "liberty_min_period: FAIL, 670.0 ps is over 666.6 ps"
needs = ["views/1.4/foraker_ela_slow.lib"]
