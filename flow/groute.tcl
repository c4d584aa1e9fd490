# Global route and repair on its parasitics

source flow/common.tcl
source flow/clock_nets.tcl
open_step 3_cts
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

# Route globally
log_step "global route"
file mkdir $pnr_dir/reports
global_route -verbose -congestion_report_file $pnr_dir/reports/4_groute_congestion.rpt

# Repair on the global routes
log_step "timing repair on global routes"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

# Repair slew and load again with scan_en free
# Case analysis holds scan_en constant, and the timer gives a constant net no slew, so setup repair
# sizes the scan_en tree unchecked (an INVx1 came to drive nine inverters at 0.35 ns). Sign-off
# judges that tree against the Liberty limits in both modes.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $pnr_dir/reports/4_groute_congestion_final.rpt
check_placement -verbose

# Report timing, regions and the use of M6 and M7
estimate_parasitics -global_routing
source flow/report_timing.tcl
report_stage_timing 4_groute
report_clock_arrivals 4_groute
report_macro_hold_buffers
source flow/regions.tcl
report_regions 4_groute
write_guides $pnr_dir/4_groute.guide
puts [exec python3 flow/layer_usage.py $pnr_dir/floorplan.json $pnr_dir/4_groute.guide \
  $pnr_dir/reports/4_groute_layers.txt]

save_step 4_groute
