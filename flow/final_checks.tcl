# Connectivity and constraint checks

set check_block [ord::get_db_block]
set check_text {}
set check_examples 10

# Keep a count for the report and log a few examples
proc record_check {name count examples} {
  lappend ::check_text "$name $count"
  log_step "check $name: $count"
  foreach example [lrange $examples 0 [expr {$::check_examples - 1}]] {
    log_step "  $example"
  }
}

# Read the constraints again and count the names that match nothing
# The query warnings are only printed, so the read is captured to count them.
with_output_to_variable sdc_text { read_sdc $::env(PNR_SDC) }
set_propagated_clock [all_clocks]
set unmatched {}
foreach line [split $sdc_text "\n"] {
  if {[string match -nocase *warning* $line] && [string match "*not found*" $line]} {
    lappend unmatched [string trim $line]
  }
}
record_check unmatched_constraints [llength $unmatched] $unmatched

# Count the unconstrained endpoints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
if {[string match "*unconstrained endpoint*" $setup_text]} {
  if {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_text -> unconstrained]} {
    error "final_checks: unreadable unconstrained endpoint report: $setup_text"
  }
} elseif {[string trim $setup_text] ne ""} {
  error "final_checks: unexpected timing setup report: $setup_text"
}
record_check unconstrained_endpoints $unconstrained [lrange [split [string trim $setup_text] "\n"] 1 end]

# Check the legality of the standard cells
# A failed check stops with an error, which is caught and counted so that the other checks still report.
set placement_failures 0
if {[catch { with_output_to_variable placement_text { check_placement -verbose } } message]} {
  set placement_failures 1
  set placement_text $message
}
record_check placement_failures $placement_failures [split [string trim $placement_text] "\n"]

# Return whether a point lies inside or on a rectilinear polygon
proc point_in_polygon {x y points} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Return a polygon's corners as coordinate pairs
proc polygon_corners {polygon} {
  set points [$polygon getPoints]
  if {[llength [lindex $points 0]] == 2} {
    return $points
  }
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  return $corners
}

# Check every macro against the outline, the core and the other macros
# The core area reads as the bounding box of the rows, so the notch is checked against the die's own outline.
set die_points [polygon_corners [$check_block getDieAreaPolygon]]
set core_box [$check_block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$check_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend illegal "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set outside 0
  if {$x1 < [$core_box xMin] || $y1 < [$core_box yMin] || $x2 > [$core_box xMax] || $y2 > [$core_box yMax]} {
    set outside 1
  }
  foreach corner [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2] [list $x1 $y2]] {
    if {![point_in_polygon {*}$corner $die_points]} {
      set outside 1
    }
  }
  foreach point $die_points {
    lassign $point px py
    if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
      set outside 1
    }
  }
  if {$outside} {
    lappend illegal "$name lies outside the core or in the notch"
  }
  if {$grid > 0 && ($x1 % $grid || $y1 % $grid)} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {$x1 < [$other_box xMax] && [$other_box xMin] < $x2 && $y1 < [$other_box yMax] && [$other_box yMin] < $y2} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  lappend illegal "no macro found in the block"
}
record_check illegal_macros [llength $illegal] $illegal

# Check that each supply net is connected and reaches every supply pin
set supply_faults {}
foreach net_name {VDD VSS} {
  set net [$check_block findNet $net_name]
  if {$net eq "NULL"} {
    lappend supply_faults "$net_name is missing"
    continue
  }
  if {[catch { with_output_to_variable grid_text { set connected [check_power_grid -net $net_name] } } message]} {
    lappend supply_faults "$net_name has unconnected shapes: $message"
  } elseif {$connected != 1} {
    lappend supply_faults "$net_name has unconnected shapes: [string trim $grid_text]"
  }
}
foreach inst [$check_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
record_check unconnected_supplies [llength $supply_faults] $supply_faults

# List the ports that meet logic with no buffer between
# This count goes to the log only, since the report below holds the gate's fixed set of checks.
set unbuffered {}
foreach bterm [$check_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB[0-9]|TIE)} $master]} {
      lappend unbuffered "[$bterm getName] meets [[$iterm getInst] getName] ($master)"
      break
    }
  }
}
log_step "check unbuffered_ports: [llength $unbuffered]"
foreach example [lrange $unbuffered 0 [expr {$check_examples - 1}]] {
  log_step "  $example"
}

# Count the signal nets with two or more pins and no routing
set unrouted {}
foreach net [$check_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
record_check unrouted_nets [llength $unrouted] $unrouted

# Write the report
file mkdir $pnr_dir/reports
set check_file [open $pnr_dir/reports/${check_stage}_checks.txt w]
puts $check_file [join $check_text "\n"]
close $check_file
log_step "wrote reports/${check_stage}_checks.txt"
