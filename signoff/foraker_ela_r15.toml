include = "signoff/foraker_ela.limits.toml"
name = "foraker_ela-r15"
design = "build/dr29/design_base.json"
patience = 3

# The layout of release 1.5 against the limits of the 1.35 GHz part, with the release constraints and the
# shift-mode patch of 1.5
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
sdc = ["build/dr29/base/constraints/foraker_ela.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/dr29/base/constraints/foraker_ela.sdc"]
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
