# Netlist edit of the changed cone

source eco/eco_common.tcl
open_eco_step start
file mkdir $pnr_dir/reports
file delete -force $pnr_dir/reports/eco_record.txt
eco_record "start database $eco_start, plan $eco_plan"

# Return the net of an old output pin, a port or an added cell
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    gate - state {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the plan names $name, which the start database lacks"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: pin $name/$pin has no net"
      }
      return $net
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
    new {
      return [$::block findNet [eco_net_name $name]]
    }
    default {
      error "eco: the plan asks for a constant, which this ECO does not place"
    }
  }
}

# Return a net and every buffered copy of it
# Repair buffered the nets of the start database, so a signal may be taken from a copy near the new cell.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

# Return the copy whose nearest pin lies closest to a point
proc nearest_copy {net point} {
  lassign $point x y
  set best $net
  set best_distance ""
  foreach copy [buffered_copies $net] {
    foreach iterm [$copy getITerms] {
      lassign [inst_centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the endpoints that each added cell feeds, through other added cells
set feeds {}
foreach item $eco_reconnect {
  lassign $item endpoint pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend feeds [lindex $reference 1] $endpoint
  }
}
foreach round {1 2 3 4} {
  foreach gate $eco_add {
    lassign $gate name master outputs inputs
    foreach {pin reference} $inputs {
      if {[lindex $reference 0] eq "new" && [dict exists $feeds $name]} {
        foreach endpoint [dict get $feeds $name] {
          dict lappend feeds [lindex $reference 1] $endpoint
        }
      }
    }
  }
}

# Aim each added cell at the centre of its endpoints and its old drivers
set targets {}
foreach gate $eco_add {
  lassign $gate name master outputs inputs
  set points {}
  foreach endpoint [lsort -unique [dict get $feeds $name]] {
    lappend points [inst_centre [$block findInst $endpoint]]
  }
  foreach {pin reference} $inputs {
    if {[lindex $reference 0] in {gate state}} {
      lappend points [inst_centre [$block findInst [lindex $reference 1]]]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set targets $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Create the added cells and the nets that they drive
set db [ord::get_db]
foreach gate $eco_add {
  lassign $gate name master_name outputs inputs
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_cell_name $name]]
  set net [odb::dbNet_create $block [eco_net_name $name]]
  $net setSigType SIGNAL
  [$inst findITerm [lindex $outputs 0]] connect $net
  lassign [dict get $targets $name] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Connect the inputs of the added cells, from the nearest copy of each signal
foreach gate $eco_add {
  lassign $gate name master outputs inputs
  set inst [$block findInst [eco_cell_name $name]]
  foreach {pin reference} $inputs {
    set net [reference_net $reference]
    if {[lindex $reference 0] in {gate state}} {
      set net [nearest_copy $net [dict get $targets $name]]
    }
    [$inst findITerm $pin] connect $net
  }
  eco_record "added [eco_cell_name $name] $master"
}

# Move each changed endpoint onto its new source
set sweep {}
foreach item $eco_reconnect {
  lassign $item endpoint pin reference
  set iterm [[$block findInst $endpoint] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  lappend sweep $old_net
  eco_record "reconnected $endpoint/$pin from [$old_net getName] to [[reference_net $reference] getName]"
}

# Remove the old cells of the replaced cones
foreach name $eco_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the plan removes $name, which the start database lacks"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend sweep [$iterm getNet]
    }
  }
  eco_record "removed $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# Remove the buffers and gates that now drive nothing, and the nets left without pins
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set swept 0
set sweep [lmap net $sweep {$net getName}]
set lost_pins $sweep
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [is_clock_gate $master] || [$master isBlock]} continue
    if {![drives_nothing $inst]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sweep [[$input getNet] getName]
        lappend lost_pins [[$input getNet] getName]
      }
    }
    eco_record "swept [$inst getName] [$master getName], which drove nothing"
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    eco_record "removed net [$net getName]"
    odb::dbNet_destroy $net
  }
}

# Mark the nets that gained or lost a pin, for the routing step
set lost {}
foreach name $lost_pins {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    mark_changed $net
    lappend lost $name
  }
}
foreach inst [eco_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      mark_changed [$iterm getNet]
    }
  }
}
eco_record "nets that lost a pin: [lsort -unique $lost]"
eco_record "changed nets: [llength [eco_nets]]"
eco_record "netlist edit: [llength $eco_add] cells added, [llength $eco_remove] removed by the plan, $swept swept"
save_step 1_netlist
