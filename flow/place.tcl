# Placement and timing repair

source flow/common.tcl
open_step 1_floorplan
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Place globally
# Keep scan_en whole until the chains are stitched, since the stitch traces every SE pin to it.
log_step "global placement"
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.55

# Stitch the scan chains by location
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
} else {
  log_step "no scan stitch script yet"
}

# Repair slew, load and fanout
# Case analysis holds scan_en constant, and a constant net gets no buffer tree, so lift it for
# this step.
log_step "design repair"
unset_dont_touch [get_nets scan_en]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement

# Repair setup at the slow corner
log_step "timing repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing 2_place

# Report the regions
source flow/regions.tcl
report_regions 2_place

save_step 2_place
