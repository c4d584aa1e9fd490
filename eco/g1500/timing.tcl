# Timing of a routed database at the grade's constraints, by endpoint and path family

# Family of an endpoint, from its register's or port's name
# The families follow the block's units: the sequencer's counters and compares, the comparators' hit
# registers, the capture units' write data, the outbound channel, the scan ports, and the rest.
proc endpoint_family {pin} {
  foreach {family pattern} {
    sequencer  {u_sequencer.*}
    comparator {g_port*comparator*}
    capture    {g_capture*}
    chan_out   {chan_out_req* g_chan_out*}
    scan       {scan_in* scan_out*}
    port       {g_port*}
    matrix     {u_matrix.*}
    timestamp  {u_timestamp.*}
    ring       {u_ring_* ring_*}
    regbus     {u_regbus.*}
  } {
    foreach glob $pattern {
      if {[string match $glob $pin]} {
        return $family
      }
    }
  }
  return other
}

# Name of a path's end as the reports give it: a register's pin or a port
proc path_end_name {path} {
  return [get_full_name [get_property $path endpoint]]
}

proc path_start_name {path} {
  return [get_full_name [get_property $path startpoint]]
}

# Every endpoint whose worst path at a corner has less slack than the bound, worst first
# Slacks and bounds are in the constraints' unit, ps.
proc endpoints_under {corner side bound_ps} {
  set paths [find_timing_paths -path_delay $side -corner [sta::find_corner $corner] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound_ps -sort_by_slack]
  set result {}
  foreach path $paths {
    lappend result [list [path_end_name $path] [get_property $path slack] [path_start_name $path]]
  }
  return $result
}

# Cells and pins of a path, from start to end
proc path_pin_names {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc path_cell_names {path} {
  set cells {}
  foreach pin [path_pin_names $path] {
    set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

# Cells of the worst path to an endpoint at a corner
proc path_cells {endpoint corner side} {
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} {
    set pins [get_ports $endpoint]
  }
  return [path_cell_names [find_timing_paths -path_delay $side -corner [sta::find_corner $corner] -to $pins]]
}

# The worst setup paths at SS to a register input, one from each start point, under a bound in ps
proc endpoint_paths {endpoint count bound_ps} {
  return [find_timing_paths -path_delay max -corner [sta::find_corner slow] -to [get_pins $endpoint] \
    -group_path_count $count -endpoint_path_count $count -unique_paths_to_endpoint -slack_max $bound_ps \
    -sort_by_slack]
}

# Write every endpoint under the bound, for each corner and side, as one line each with its family
proc write_endpoints {path mode bound_ps} {
  set stream [open $path w]
  puts $stream "# mode corner check slack_ps family endpoint startpoint"
  set totals {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set count 0
      set tns 0.0
      set worst ""
      foreach item [endpoints_under $corner $side $bound_ps] {
        lassign $item endpoint slack start
        puts $stream [format "%s %s %s %.1f %s %s %s" $mode $corner $check $slack [endpoint_family $endpoint] \
          $endpoint $start]
        if {$slack < 0} {
          incr count
          set tns [expr {$tns + $slack}]
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set wns [expr {[sta::worst_slack_scene [sta::find_corner $corner] $side] * 1e12}]
      lappend totals [list $mode $corner $check $wns $count $tns]
    }
  }
  close $stream
  return $totals
}
