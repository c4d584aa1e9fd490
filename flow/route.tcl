# Detailed route

source flow/common.tcl
source flow/clock_nets.tcl
open_step 4_groute
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

# Hold the clock tree nets to M5-M7, where the router can keep single nets to layers
if {[info exists ::env(PNR_CLOCK_LAYER_HOOK)] && $::env(PNR_CLOCK_LAYER_HOOK) ne ""} {
  set clock_tree_net_names [lmap net [clock_tree_nets] {$net getName}]
  source $::env(PNR_CLOCK_LAYER_HOOK)
} else {
  log_step "no hook holds single nets to layers: short clock tree nets may use M1-M4"
}

# Route again globally for the guides, then in detail up to M7
log_step "global route for the guides"
global_route -verbose
log_step "detailed route"
file mkdir $pnr_dir/reports
detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -top_routing_layer M7 -verbose 1

# Check and repair antennas
set antennas [check_antennas -report_file $pnr_dir/reports/5_route_antennas.rpt]
if {$antennas > 0} {
  log_step "$antennas antenna violations, repairing"
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -top_routing_layer M7 -verbose 1
  set antennas [check_antennas -report_file $pnr_dir/reports/5_route_antennas.rpt]
}
log_step "$antennas antenna violations after routing"

save_step 5_route
