# Clock tree and hold repair

source flow/common.tcl
source flow/clock_nets.tcl
open_step 2_place
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# Take the SRAM clock pins off the tree builder's macro tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}
log_step "took [llength $sram_clocks] SRAM clock pins off the tree"

# Widen the spacing of the tree's upper nets, never the width, since a wire wider than the
# minimum on M6 or M7 needs 0.072 um to a reserved track
create_ndr -name clock_spacing -spacing {M5:M7 *2}

# Build the trees from SLVT buffers, which keep the insertion delay to the far west edge
# under 380 ps at the slow corner
log_step "clock tree"
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -max_skew 30 -apply_ndr none
foreach net [clock_tree_nets] {
  if {![clock_net_reaches_registers $net]} {
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
}

# Hang each SRAM clock pin on the register tree, beside the leaf of the nearest register
set index 0
foreach pin $sram_clocks {
  set net [buffer_sram_clock $pin $index]
  log_step "[[$pin getInst] getName] clocked from [$net getName]"
  incr index
}

# Keep the tree nets that drive buffers or gates free of register loads
isolate_register_loads
set_propagated_clock [all_clocks]

# Keep four free sites beside every buffer of the tree
# The router joins the input pins of two abutting buffers on one tree net by an M2 jumper, which
# rule 1 forbids, even with the net held to M5-M7.
set tree_buffers {}
foreach net [clock_tree_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      lappend tree_buffers [[$iterm getInst] getName]
    }
  }
}
set tree_buffers [lsort -unique $tree_buffers]
set_placement_padding -instances [get_cells $tree_buffers] -left 4 -right 4
log_step "four free sites beside each of [llength $tree_buffers] tree buffers"
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals cts

# Repair setup, then hold at both corners
log_step "timing repair after the tree"
repair_timing -setup -setup_margin 0
detailed_placement
log_step "hold repair"
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing 3_cts
report_clock_arrivals 3_cts
report_macro_hold_buffers

save_step 3_cts
