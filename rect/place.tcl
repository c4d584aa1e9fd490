# Placement of the rectangle, with the scan pins over their chains

source flow/place.tcl

# Read the first and last flop of each chain
set ends {}
set text [open $pnr_dir/scan_chains.txt]
foreach line [split [read $text] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line chain position name
  if {$position == 0} {
    dict set ends $chain first $name
  }
  dict set ends $chain last $name
}
close $text

# Find a cell of the chain list in the database
proc chain_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "place: chain flop $name is not in the database"
  }
  return $inst
}

# List the M5 straps and the north pins that stay
set die_top [[$block getDieArea] yMax]
set taken {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend taken [list [$box xMin] [$box xMax] 72]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMax] == $die_top} {
    lappend taken [list [$box xMin] [$box xMax] 32]
  }
}

# Return the nearest free M5 track to x, in DBU
proc free_track {x} {
  set pitch 48
  set offset 12
  set half 12
  set base [expr {round(double($x - $offset) / $pitch) * $pitch + $offset}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$base + $step * $pitch}] [expr {$base - $step * $pitch}]] {
      set clear 1
      foreach item $::taken {
        lassign $item low high space
        if {$candidate + $half + $space > $low && $candidate - $half - $space < $high} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend ::taken [list [expr {$candidate - $half}] [expr {$candidate + $half}] 32]
        return $candidate
      }
    }
  }
  error "place: no free M5 track near $x"
}

# Put a pin at x on the north edge, and its port buffer in the row below it
proc move_north_pin {name x} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set track [free_track $x]
  set y [expr {[[$block getDieArea] yMax] - 100}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$track / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size {0.024 0.2}
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation $track [expr {$y - 100 - [[$inst getMaster] getHeight]}]
    }
  }
  return $track
}

# Move each scan input over its chain's first flop and each scan output over its last
# A chain begins at a falling-edge flop, half a cycle from its scan input, and stitching by location
# puts that flop anywhere along the chain's strip.
log_step "scan pins over their chains"
dict for {chain flops} $ends {
  foreach {kind end} {in first out last} {
    set box [[chain_inst [dict get $flops $end]] getBBox]
    set track [move_north_pin "scan_${kind}\[$chain\]" [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
detailed_placement
check_placement -verbose

# Repair setup again on the moved ports
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 2_place
report_regions 2_place

save_step 2_place
