# Clock network queries

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc is_clock_gate {master} {
  string match ICG* [$master getName]
}

proc is_register {master} {
  regexp {^(DFF|SDF|DHL|DLL)} [$master getName]
}

# Return the nets of the clock network fed from the clock ports
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk_la clk_ring} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set through [expr {[is_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")}]
      if {$through} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $seen]
}

# Split a clock net's loads into tree loads (repeaters and gates) and register clock pins
proc clock_loads {net} {
  set tree {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $master] || ([is_clock_gate $master] && $pin eq "CLK")} {
      lappend tree $iterm
    } elseif {[$master isBlock] || [is_register $master]} {
      lappend registers $iterm
    }
  }
  return [list $tree $registers]
}

# Return the nets that drive clock buffers or gates
proc clock_tree_nets {} {
  set found {}
  foreach net [clock_network_nets] {
    if {[llength [lindex [clock_loads $net] 0]]} {
      lappend found $net
    }
  }
  return $found
}

proc clock_net_reaches_registers {net} {
  expr {[llength [lindex [clock_loads $net] 1]] > 0}
}

# Return whether a net is driven from clk_la through repeaters alone
proc ungated_from_clk_la {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_la"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater [$driver getMaster]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Return the clock net of the ungated register nearest to a pin
proc nearest_register_clock {pin} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  set verdicts {}
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {![dict exists $verdicts $net]} {
      dict set verdicts $net [ungated_from_clk_la $net]
    }
    if {![dict get $verdicts $net]} continue
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clk_la register found for [[$pin getInst] getName]"
  }
  return $best
}

# Drive an SRAM clock pin from a buffer of its own, fed from the net above the leaf buffer of
# the nearest ungated register, so that the macro adds no load to that register's leaf
proc buffer_sram_clock {pin index} {
  set block [ord::get_db_block]
  set leaf [nearest_register_clock $pin]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_repeater [$driver getMaster]] || [string match INV* [[$driver getMaster] getName]]} {
    $pin connect $leaf
    return $leaf
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Move the register loads of every tree net behind a buffer of their own, so that each clock
# net drives either tree cells or registers, and the tree nets keep to the clock layers
proc isolate_register_loads {} {
  set count 0
  foreach net [clock_tree_nets] {
    lassign [clock_loads $net] tree registers
    if {![llength $registers]} continue
    set pins {}
    foreach iterm $registers {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -buffer_name clock_leaf_buffer -net_name clock_leaf
    incr count
  }
  log_step "moved the register loads of $count clock tree nets behind a buffer"
}

# Report skew, insertion delay and the spread of the port registers' arrivals
proc report_clock_arrivals {stage} {
  set folder $::pnr_dir/reports
  file mkdir $folder
  with_output_to_variable text {
    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_latency
  }
  set lines [list $text]

  # Port registers: the obs input registers and the chan_out_req registers
  set inputs [get_fanout -from [get_ports obs*] -endpoints_only]
  set outputs [get_fanin -to [get_ports chan_out_req*] -startpoints_only]
  set names {}
  foreach pin [concat $inputs $outputs] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  dict for {corner pins} [::clock_arrival::sinks clk_la] {
    set times {}
    dict for {pin time} $pins {
      if {[dict exists $names [get_full_name [get_cells -of_objects $pin]]]} {
        lappend times $time
      }
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    foreach time $times {
      set worst [expr {max($worst, abs($time - $mean))}]
    }
    set all [dict values $pins]
    lappend lines [format "port registers %s: %d pins, mean %.1f ps, worst off the mean %.1f ps, all sinks %.1f to %.1f ps" \
      $corner [llength $times] $mean $worst [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }
  set text [open $folder/${stage}_clock.txt w]
  puts $text [join $lines \n]
  close $text
  foreach line [lrange $lines 1 end] {
    log_step $line
  }
}

# Count the cells other than registers that drive SRAM inputs
proc report_macro_hold_buffers {} {
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict incr counts [[[$driver getInst] getMaster] getName]
        }
      }
    }
  }
  log_step "drivers of SRAM inputs: $counts"
}
