include = "signoff/foraker_ela_rect.limits.toml"
name = "foraker_ela_rect"
design = "build/rect/design_base.json"
patience = 3

# The layout of release 2.0 against the limits of the 1.35 GHz part, with the 1.0 constraints and the
# 2.0 change
[files]
synth = "build/rect/synth/foraker_ela.v"
def = "build/rect/pnr/final.def"
gds = "build/rect/pnr/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["build/rect/base/constraints/foraker_ela.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/rect/base/constraints/foraker_ela.sdc"]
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
