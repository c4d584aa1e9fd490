# Flow slack at every endpoint of a routed database

source flow/common.tcl
source eco/g1500/timing.tcl
set_thread_count 4
set mode $::MODE
set out_dir $::env(CORRELATION_DIR)
file mkdir $out_dir

# Read the layout as the grade's timing does
read_db $::env(TIME_DB)
read_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIME_SPEF_$corner)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the worst path of every endpoint, setup at SS and hold at FF
# The bound is far above any period, so that each endpoint of the other timer's list is found here.
set path $out_dir/flow_${mode}_endpoints.txt
set stream [open $path w]
puts $stream "# mode corner check slack_ps family endpoint startpoint"
foreach {corner side check} {slow max setup fast min hold} {
  set count 0
  foreach item [endpoints_under $corner $side 1.0e6] {
    lassign $item endpoint slack start
    puts $stream [format "%s %s %s %.3f %s %s %s" $mode $corner $check $slack [endpoint_family $endpoint] \
      $endpoint $start]
    incr count
  }
  log_step "correlation: $count endpoints at $corner $check"
}
close $stream
log_step "correlation: wrote $path"
