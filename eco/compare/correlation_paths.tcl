# Picked setup paths timed with the flow's and sign-off's wires

source flow/common.tcl
source eco/g1500/timing.tcl
set_thread_count 4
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

# Read the picked paths: family, endpoint, and the worst start point in each timer
set picks {}
set stream [open $::env(CORRELATION_PICKS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "correlation: cannot read the pick '$line'"
  }
  lappend picks $fields
}
close $stream
log_step "correlation: [llength $picks] picked paths"

proc seconds_to_ps {value} {
  return [format %.3f [expr {$value * 1e12}]]
}

# Select a path by its start, a port or a register pin
proc path_options {start end} {
  set end_pin [get_pins -quiet $end]
  if {![llength $end_pin]} {
    set end_pin [get_ports $end]
  }
  set port [get_ports -quiet $start]
  if {[llength $port]} {
    return [list -path_delay max -from $port -to $end_pin]
  }
  return [list -path_delay max -through [get_pins $start] -to $end_pin]
}

# Split a path's data arrival into launch latency, cell delay and wire delay
# A driver's arrival step is its cell's delay and a load's step is the wire's. Ports drive when they are inputs.
proc path_split {path} {
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set previous $launch
  set cells 0.0
  set wires 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set direction [sta::pin_direction $pin]
    set drives [expr {[get_property $pin is_port] ? $direction eq "input" : $direction eq "output"}]
    if {$drives} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list [format %.3f $launch] [format %.3f $cells] [format %.3f $wires] [llength $points]]
}

# Time every pick in one variant, as a summary line each and the full reports
set ends [open $out_dir/path_ends.tsv w]
puts $ends [join {variant family endpoint start slack_ps arrival_ps required_ps launch_ps data_cells_ps data_wires_ps \
  points capture_ps crpr_ps setup_ps} "\t"]
proc time_picks {variant} {
  global picks ends out_dir
  set report [open $out_dir/paths_$variant.rpt w]
  foreach pick $picks {
    lassign $pick family endpoint flow_start signoff_start reason
    foreach start [lsort -unique [list $flow_start $signoff_start]] {
      set options [path_options $start $endpoint]
      set path [find_timing_paths {*}$options -corner [sta::find_corner slow]]
      if {$path eq ""} {
        error "correlation: no path from $start to $endpoint in $variant"
      }
      puts $ends [join [concat [list $variant $family $endpoint $start] \
        [format %.3f [get_property $path slack]] [seconds_to_ps [$path data_arrival_time]] \
        [seconds_to_ps [$path data_required_time]] [path_split $path] [seconds_to_ps [$path target_clk_delay]] \
        [seconds_to_ps [$path crpr]] [seconds_to_ps [$path margin]]] "\t"]
      puts $report "Variant $variant, family $family, start $start"
      with_output_to_variable text {
        report_checks {*}$options -corner slow -format full_clock_expanded -fields {slew cap input_pins} -digits 2
      }
      puts $report $text
    }
  }
  close $report
  log_step "correlation: timed the picks in $variant"
}

proc set_derates {early late} {
  set_timing_derate -early -cell_delay $early
  set_timing_derate -late -cell_delay $late
  set_timing_derate -early -net_delay $early
  set_timing_derate -late -net_delay $late
}

# Time the flow's wires with and without the constraints' 5% derates
time_picks flow
set_derates 1.0 1.0
time_picks flow_underated
set_derates 0.95 1.05

# Read the flow's wires again after the constraints, as sign-off does
read_spef -corner slow $::env(TIME_SPEF_slow)
time_picks flow_reread

# Time sign-off's wires with and without the derates
read_spef -corner slow $::env(CORRELATION_SPEF_signoff)
time_picks signoff_wires
set_derates 1.0 1.0
time_picks signoff_wires_underated
set_derates 0.95 1.05

# Drop the common clock credit, to show what it is worth on sign-off's wires
set ::sta_crpr_enabled 0
time_picks signoff_wires_no_crpr
set ::sta_crpr_enabled 1

close $ends
log_step "correlation: wrote $out_dir/path_ends.tsv"
