# Fill, checks and hand-off files

source flow/common.tcl
source flow/clock_nets.tcl
open_step 5_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# Fill the rows with plain fillers of each threshold flavour, which alone may take the padded sites
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check the grid and the routes
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $pnr_dir/reports/6_final_antennas.rpt]
log_step "$antennas antenna violations"
set check_stage 6_final
source flow/final_checks.tcl

# Write the routed block before extraction
# The hand-off files final.odb, final.def and final.v come from the ECO step after this one.
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
write_db $pnr_dir/6_final.odb
log_step "wrote 6_final.odb, 6_final.def and 6_final.v"

# Time the routed block on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
read_spef $pnr_dir/6_final.spef
source flow/report_timing.tcl
report_stage_timing 6_final
report_clock_arrivals 6_final
report_macro_hold_buffers

# Estimate the static drop of each rail, fed over the M9 straps, with 2 mW for each SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002 -corner slow
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $pnr_dir/reports/6_final_${net}_voltage.csv
}
