include = "signoff/foraker_ela.limits.toml"
name = "foraker_ela-r14"
design = "build/dr25/design_base.json"
patience = 3

# The layout of release 1.4 against the limits of the 1.35 GHz part, with the release constraints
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
sdc = ["constraints/foraker_ela.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/foraker_ela.sdc"]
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
