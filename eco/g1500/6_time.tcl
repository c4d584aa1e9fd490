# Timing of the edited block at the grade's constraints

source eco/eco_common.tcl
source eco/g1500/timing.tcl
source flow/report_timing.tcl
open_eco_step 5_extract
read_spef -corner slow $pnr_dir/5_extract_slow.spef
read_spef -corner fast $pnr_dir/5_extract_fast.spef
read_constraints

# Count the endpoints that miss setup or hold at each corner, by family
set totals [write_endpoints $pnr_dir/reports/6_time_endpoints.txt $::MODE 10.0]
foreach total $totals {
  lassign $total mode corner check wns count tns
  eco_record [format "timing %s %s %s: worst %.1f ps, %d endpoints under 0, total %.1f ps" $mode $corner $check \
    $wns $count $tns]
}

# Only the endpoints that the plan left may miss setup, and no endpoint may miss hold
set unplanned {}
set stream [open $pnr_dir/reports/6_time_endpoints.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line mode corner check slack family endpoint
  if {$slack >= 0} continue
  if {$check eq "hold" || $endpoint ni $eco_stuck} {
    lappend unplanned "$check $corner $slack $endpoint"
  }
}
close $stream
foreach endpoint $eco_stuck {
  set slack [get_property [find_timing_paths -path_delay max -corner [sta::find_corner slow] \
    -to [get_pins $endpoint]] slack]
  eco_record [format "left by the plan: %s at %.1f ps" $endpoint $slack]
}
if {[llength $unplanned]} {
  error "eco: endpoints that the plan did not leave miss timing: $unplanned"
}
report_stage_timing 6_time

# Run the release flow's structural checks on the edited block
set check_stage 6_time
source flow/final_checks.tcl
foreach line $check_text {
  if {[lindex $line 1] != 0} {
    error "eco: check [lindex $line 0] counts [lindex $line 1]"
  }
}

# Write the hand-off files of the ECO
save_step 6_time
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
eco_record "wrote final.odb, final.def and final.v"
