# Foraker-ELA timing constraints

# Pick the mode
set mode func
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift}} {
    error "foraker_ela.sdc: MODE is $mode, not func or shift"
}

# Periods in ps
set la_period [expr {$mode eq "func" ? 740.7 : 10000.0}]
set ring_period 10000.0

# Create the clocks
create_clock -name clk_la -period $la_period [get_ports clk_la]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Set the margins
set_clock_uncertainty -setup 22.0 [get_clocks {clk_la clk_ring}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_la clk_ring}]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the capture SRAM twice as much, since its Liberty has only a typical view
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# Hold scan_en for the mode
# Scan shift holds scan_en high and functional mode holds it low, so each mode times only its own path through
# the scan muxes and clock gate test enables.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set la_reference [at_mean_arrival clk_la]
set ring_reference [at_mean_arrival clk_ring]

# Observation ports on clk_la
set_input_delay {*}$la_reference -max 330.0 [get_ports obs*]
set_input_delay {*}$la_reference -min 0.0 [get_ports obs*]

# Outbound channel requests on clk_la
set_output_delay {*}$la_reference -max 370.0 [get_ports chan_out_req*]
set_output_delay {*}$la_reference -min 0.0 [get_ports chan_out_req*]

# Register ring on clk_ring
set_input_delay {*}$ring_reference -max 4000.0 [get_ports ring_in*]
set_input_delay {*}$ring_reference -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring_reference -max 4000.0 [get_ports ring_out*]
set_output_delay {*}$ring_reference -min 0.0 [get_ports ring_out*]

# Scan ports, chains 0 to 19 on clk_la and chain 20 on clk_ring
# The scan ports take 20% of their clock's period on each side in both modes. In functional mode scan_in
# reaches only scan mux inputs that scan_en deselects, but the library still times them, and a chain that
# starts on a falling-edge register leaves scan_in only half a cycle.
set scan_share 0.2
set la_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend la_chains $chain
}
set la_scan_in [get_ports [lmap chain $la_chains { format {scan_in[%d]} $chain }]]
set la_scan_out [get_ports [lmap chain $la_chains { format {scan_out[%d]} $chain }]]
set ring_scan_in [get_ports {scan_in[20]}]
set ring_scan_out [get_ports {scan_out[20]}]
set_input_delay {*}$la_reference -max [expr {$scan_share * $la_period}] $la_scan_in
set_input_delay {*}$la_reference -min 0.0 $la_scan_in
set_output_delay {*}$la_reference -max [expr {$scan_share * $la_period}] $la_scan_out
set_output_delay {*}$la_reference -min 0.0 $la_scan_out
set_input_delay {*}$ring_reference -max [expr {$scan_share * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_reference -min 0.0 $ring_scan_in
set_output_delay {*}$ring_reference -max [expr {$scan_share * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_reference -min 0.0 $ring_scan_out

# Bound for every asynchronous path, one clk_la cycle of the functional mode
set async_bound 740.7

# Asynchronous ports
set async_inputs [get_ports {chan_out_ack* chan_in_req* rst_la_n rst_ring_n}]
set async_outputs [get_ports chan_in_ack*]

# Anchor the asynchronous ports on clk_la with no delay of their own
# A bound from or to a port without an arrival or a required time leaves the path unconstrained, and the
# bound below then matches nothing. The clock only gives the path a start, since the bound ignores it.
set_input_delay 0.0 -clock clk_la $async_inputs
set_output_delay 0.0 -clock clk_la $async_outputs

# Asynchronous channel handshakes and resets
# These inputs change at any time and go straight to the first stage of a synchronizer (the resets to the
# asynchronous set of their reset synchronizers). No clock can time them, so the wire from the pin is bounded
# instead and its hold check is dropped.
set_max_delay -ignore_clock_latency $async_bound -from $async_inputs
set_false_path -hold -from $async_inputs

# Asynchronous inbound channel acknowledges
# The partner samples chan_in_ack with its own clock. The path from the acknowledge register to the pin is
# bounded so that the register stays near the south edge, and it has no hold check.
set_max_delay -ignore_clock_latency $async_bound -to $async_outputs
set_false_path -hold -to $async_outputs

# Ring bridge crossings
# The command FIFO is written in clk_ring and read in clk_la, and the reply FIFO the other way. The Gray
# pointers pass two-flop synchronizers, the FIFO words are qualified by the synchronized pointers, and the
# ring side's ready flag clears the clk_la pointers through a reset synchronizer. Nothing else crosses
# between the clocks. Each crossing is bounded to one clk_la cycle so that a pointer's bits reach the far
# side within one cycle of each other and a word has settled before the pointer that covers it is seen.
set ring_to_la [get_cells {*cmd_wptr_gray* *resp_rptr_gray* *cmd_mem* *ring_side_ready*}]
set la_to_ring [get_cells {*cmd_rptr_gray* *resp_wptr_gray* *resp_mem*}]
set_max_delay -ignore_clock_latency $async_bound -from $ring_to_la -to [get_clocks clk_la]
set_false_path -hold -from $ring_to_la -to [get_clocks clk_la]
set_max_delay -ignore_clock_latency $async_bound -from $la_to_ring -to [get_clocks clk_ring]
set_false_path -hold -from $la_to_ring -to [get_clocks clk_ring]
