# Timing of a routed database at the grade's constraints, by endpoint and family

source flow/common.tcl
source eco/g1500/timing.tcl
source eco/g1500/synchronizers.tcl
set mode $::MODE
set name $::env(TIME_NAME)_$mode
file mkdir $pnr_dir/reports

read_db $::env(TIME_DB)
read_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIME_SPEF_$corner)
}
# The constraints count port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write every endpoint under 10 ps of setup or hold slack, then the totals of the misses
set totals [write_endpoints $pnr_dir/reports/${name}_endpoints.txt $mode 10.0]
set stream [open $pnr_dir/reports/${name}_summary.txt w]
puts $stream "# mode corner check wns_ps failing_endpoints tns_ps"
foreach total $totals {
  lassign $total mode_name corner check wns count tns
  set line [format "%s %s %s %.1f %d %.1f" $mode_name $corner $check $wns $count $tns]
  puts $stream $line
  log_step "$name: $line"
}
close $stream

# Write the synchronizers' resolution time, which only the functional period sets
if {$mode eq "func"} {
  write_synchronizers $pnr_dir/reports/${name}_synchronizers.txt 22.0
  log_step "$name: wrote reports/${name}_synchronizers.txt"
}

# Write the worst paths in full
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 60 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1
  report_checks -path_delay min -corner slow -group_path_count 10 -digits 1
}
set stream [open $pnr_dir/reports/${name}_paths.rpt w]
puts $stream $paths
close $stream
log_step "$name: wrote reports/${name}_*"
