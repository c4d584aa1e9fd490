kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x128 = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_la"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "obs*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "chan_out_req*"
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "ring*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_capture_bits_per_cycle"
min = 1024

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 6
