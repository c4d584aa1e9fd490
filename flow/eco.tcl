# Electrical ECO on the routed block

source flow/common.tcl
source flow/clock_nets.tcl
source flow/report_timing.tcl
open_step 6_final
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M5-M7
file mkdir $pnr_dir/reports

# Remove the previous hand-off files, so that a failed ECO leaves none behind
foreach name {final.odb final.def final.v final.gds} {
  file delete -force $pnr_dir/$name
}

# Read the final step's extraction at both corners, then the constraints
# The constraints are read with the extracted wires in place, as sign-off reads them. Read before the
# wires, they gave a fast-corner hold slack about 2 ps under sign-off's.
read_spef -corner slow $pnr_dir/6_final.spef
read_spef -corner fast $pnr_dir/6_final.spef
read_constraints

# Return the worst setup and hold slack of each corner in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [sta::worst_slack_scene [sta::find_corner $corner] $side]
      dict set slacks $corner/$side [format %.1f [expr {$slack * 1e12}]]
    }
  }
  return $slacks
}
set slacks_before [corner_slacks]
log_step "slacks before the ECO (ps): $slacks_before"

# Lift the case analysis on scan_en for the limit checks
# The timer gives a constant net no slew, while sign-off judges the scan_en tree against its
# limits in both modes, as if it switched.
unset_case_analysis [get_ports scan_en]

# Find a pin of the timer's report in the database
proc find_pin {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set iterm [$block findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "eco: pin $name of the limit report is not in the database"
}

# List the pins over their slew or capacitance limit at the slow corner, from Liberty and the SDC
proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow -digits 4
  }
  set violations {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        error "eco: unreadable limit report line: $line"
      }
      lappend violations [list $kind $pin $limit $value $slack]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unreadable limit report line: $line"
    }
  }
  return $violations
}

# Return the instances that drive the nets of the violating pins, and the pins that no cell drives
proc violating_drivers {violations} {
  set drivers {}
  set undriven {}
  foreach violation $violations {
    set pin [find_pin [lindex $violation 1]]
    set net [$pin getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq ""} {
      lappend undriven [lindex $violation 1]
    } else {
      dict set drivers $driver 1
    }
  }
  return [list [dict keys $drivers] $undriven]
}

# Describe a master's outline and pin shapes
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Return the next faster threshold flavour of a master with identical pins, or NULL
proc faster_flavour {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return NULL
  }
  set faster [[ord::get_db] findMaster $stem[dict get {R L L SL} $flavour]]
  if {$faster eq "NULL" || [master_shapes $faster] ne [master_shapes $master]} {
    return NULL
  }
  return $faster
}

# Write the violations to the report and the log
proc record_violations {title violations} {
  puts $::eco_report "$title: [llength $violations]"
  foreach violation $violations {
    lassign $violation kind pin limit value slack
    puts $::eco_report [format "  %-12s %-60s limit %10s value %10s slack %10s" $kind $pin $limit $value $slack]
  }
  log_step "$title: [llength $violations]"
  foreach violation [lrange $violations 0 9] {
    log_step "  $violation"
  }
}
set eco_report [open $pnr_dir/reports/7_eco_electrical.rpt w]

set violations [limit_violations]
record_violations "pins over their limits before the ECO" $violations
set violations_before [llength $violations]

# Swap each violating driver to a faster flavour, R to L and then L to SL
# The flavours share outline and pins, so the routed wires stay as they are.
set swaps 0
for {set round 1} {$round <= 2 && [llength $violations]} {incr round} {
  lassign [violating_drivers $violations] drivers undriven
  foreach inst $drivers {
    set master [$inst getMaster]
    set faster [faster_flavour $master]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr swaps
    puts $eco_report "swap [$inst getName] [$master getName] -> [$faster getName]"
    log_step "swapped [$inst getName] from [$master getName] to [$faster getName]"
  }
  set violations [limit_violations]
}
record_violations "pins over their limits after $swaps threshold swaps" $violations

# Find the hold margin left on the extracted wires
# Detailed routing shortens some wires that global routing had detoured, so observation input
# paths that left global route with 10 ps of hold came out of the router with about 5.
set hold_margin 10.0
proc worst_hold {} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [expr {[sta::worst_slack_scene [sta::find_corner $corner] min] * 1e12}]
  }
  return [tcl::mathfunc::min {*}$worst]
}
read_constraints
read_spef -corner slow $pnr_dir/6_final.spef
read_spef -corner fast $pnr_dir/6_final.spef
set hold_before [worst_hold]
set repair_hold [expr {$hold_before < $hold_margin}]
log_step [format "worst hold slack %.1f ps on the extracted wires, margin %.1f ps" $hold_before $hold_margin]
unset_case_analysis [get_ports scan_en]

# Upsize or buffer what the swaps left, add hold buffers, then place and route the changed cells alone
set rerouted 0
if {[llength $violations] || $repair_hold} {
  log_step "repairing [llength $violations] pins over their limits, and hold: $repair_hold"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  if {[llength $violations]} {
    repair_design
  }

  # Repair hold in functional mode, with scan_en held as sign-off holds it
  if {$repair_hold} {
    read_constraints
    read_spef -corner slow $pnr_dir/6_final.spef
    read_spef -corner fast $pnr_dir/6_final.spef
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    unset_case_analysis [get_ports scan_en]
  }

  # Lock the unchanged cells, so that only new and resized ones move
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts $eco_report "sized or added cells: [llength $changed]"
  foreach inst $changed {
    puts $eco_report "  [$inst getName] [[$inst getMaster] getName]"
  }

  # Take the wires off every net of a changed cell, so that the router connects its new pins
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $nets]
  log_step "routing $rerouted nets of [llength $changed] changed cells again"
  global_route -end_incremental

  # Hold the clock tree nets to M5-M7 again, since the router may move them to make way
  if {[info exists ::env(PNR_CLOCK_LAYER_HOOK)] && $::env(PNR_CLOCK_LAYER_HOOK) ne ""} {
    set clock_tree_net_names [lmap net [clock_tree_nets] {$net getName}]
    source $::env(PNR_CLOCK_LAYER_HOOK)
  }
  detailed_route -output_drc $pnr_dir/reports/7_eco_drc.rpt -top_routing_layer M7 -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose

  # Compare the router's markers with those of the detailed route
  set markers {}
  foreach stage {5_route 7_eco} {
    set text [open $pnr_dir/reports/${stage}_drc.rpt]
    dict set markers $stage [regexp -all -line {^\s*violation type:} [read $text]]
    close $text
  }
  log_step "router markers: [dict get $markers 5_route] after the detailed route, [dict get $markers 7_eco] after the ECO"
  if {[dict get $markers 7_eco] > [dict get $markers 5_route]} {
    error "eco: the ECO route added router markers ([dict get $markers 5_route] -> [dict get $markers 7_eco])"
  }
}

# List the rule 1 faults in a DEF as {net layer x1 y1 x2 y2}, as the project's rule report counts them
proc clock_layer_faults {def} {
  set list $::pnr_dir/reports/7_eco_clock_faults.txt
  file delete -force $list
  catch {exec python3 scripts/rule_report.py --def $def --clock-faults $list} text
  if {![file exists $list]} {
    error "eco: the rule report did not judge rule 1 on $def: $text"
  }
  set stream [open $list]
  set faults [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not $faults {}]
}

# Route a clock tree net again where the router left metal off M5-M7 away from its pins
# Between clock buffers placed side by side, the router joins two input pins by a short M2 jumper,
# which rule 1 forbids, and it takes the same jumper when the net alone is routed again. A routing
# obstruction over the jumper, kept only for that route, makes it reach each pin by its own via stack.
write_def $pnr_dir/7_eco_route.def
set clock_faults [clock_layer_faults $pnr_dir/7_eco_route.def]
set clock_rounds 0
while {[llength $clock_faults]} {
  incr clock_rounds
  if {$clock_rounds > 3} {
    error "eco: clock tree nets still break rule 1 after three routes: $clock_faults"
  }
  set fault_nets [lsort -unique [lmap fault $clock_faults {lindex $fault 0}]]
  log_step "round $clock_rounds: routing [llength $fault_nets] clock tree nets again for rule 1: $fault_nets"
  puts $eco_report "round $clock_rounds of clock tree nets routed again: $clock_faults"
  global_route -start_incremental
  foreach name $fault_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set jumper_blocks {}
  foreach fault $clock_faults {
    lassign $fault name layer x1 y1 x2 y2
    lappend jumper_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
  }
  global_route -end_incremental
  if {![info exists ::env(PNR_CLOCK_LAYER_HOOK)] || $::env(PNR_CLOCK_LAYER_HOOK) eq ""} {
    error "eco: no hook holds single nets to layers, so clock tree nets cannot be routed again on M5-M7"
  }
  set clock_tree_net_names [lmap net [clock_tree_nets] {$net getName}]
  source $::env(PNR_CLOCK_LAYER_HOOK)
  detailed_route -output_drc $pnr_dir/reports/7_eco_clock_drc.rpt -top_routing_layer M7 -verbose 1
  foreach obstruction $jumper_blocks {
    odb::dbObstruction_destroy $obstruction
  }
  set text [open $pnr_dir/reports/5_route_drc.rpt]
  set route_markers [regexp -all -line {^\s*violation type:} [read $text]]
  close $text
  set text [open $pnr_dir/reports/7_eco_clock_drc.rpt]
  set clock_markers [regexp -all -line {^\s*violation type:} [read $text]]
  close $text
  if {$clock_markers > $route_markers} {
    error "eco: routing clock tree nets again added router markers ($route_markers -> $clock_markers)"
  }
  write_def $pnr_dir/7_eco_route.def
  set clock_faults [clock_layer_faults $pnr_dir/7_eco_route.def]
}
file delete -force $pnr_dir/7_eco_route.def

# Extract the edited block afresh and read it at both corners
log_step "extraction after the ECO"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/7_eco.spef
read_spef -corner slow $pnr_dir/7_eco.spef
read_spef -corner fast $pnr_dir/7_eco.spef

# Report what remains over the limits
set violations [limit_violations]
record_violations "pins over their limits after the ECO" $violations
puts $eco_report "threshold swaps $swaps, nets routed again $rerouted"
close $eco_report
if {[llength $violations]} {
  error "eco: [llength $violations] pins stay over their limits, see reports/7_eco_electrical.rpt"
}

# Check setup and hold at both corners with scan_en held again
# The ECO must not open a timing miss, nor deepen one that the final step had.
read_constraints
read_spef -corner slow $pnr_dir/7_eco.spef
read_spef -corner fast $pnr_dir/7_eco.spef
set slacks_after [corner_slacks]
log_step "slacks after the ECO (ps): $slacks_after"
foreach check [dict keys $slacks_after] {
  set after [dict get $slacks_after $check]
  set before [dict get $slacks_before $check]
  if {$after < 0 && $after < $before} {
    error "eco: slack $check fell from $before to $after ps"
  }
}
report_stage_timing 7_eco
report_clock_arrivals 7_eco

# Hold the SLVT share under the specification's 32% of the cells
set text [open $pnr_dir/reports/7_eco_summary.txt]
set summary [read $text]
close $text
if {![regexp {slvt_pct ([0-9.]+)} $summary -> slvt_share]} {
  error "eco: no SLVT share in reports/7_eco_summary.txt"
}
if {$slvt_share > 32.0} {
  error "eco: SLVT share $slvt_share% is over 32%"
}

# Run the final step's structural checks on the edited block
set check_stage 7_eco
source flow/final_checks.tcl
foreach line $check_text {
  if {[lindex $line 1] != 0} {
    error "eco: check [lindex $line 0] counts [lindex $line 1]"
  }
}

# Write the hand-off files
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_def $pnr_dir/7_eco.def
write_db $pnr_dir/7_eco.odb
log_step "wrote final.odb, final.def, final.v and 7_eco.odb"
