# Scan chain stitching

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_file [file normalize [file join [file dirname [info script]] .. build pnr scan_chains.txt]]
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(PNR_DIR)]} {
  set chain_file [file join $::env(PNR_DIR) scan_chains.txt]
}
set chain_plan {clk_la {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} clk_ring {20}}
set max_chain_length 1100

# Collect scan flops by clock domain
set domain_flops [dict create]
foreach domain [dict keys $chain_plan] {
  dict set domain_flops $domain {}
}
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  lassign [scan_clock_root [$inst findITerm CLK]] root inverted
  if {![dict exists $chain_plan $root]} {
    lappend stray "[$inst getName] (clock from [expr {$root eq {} ? {logic} : $root}])"
    continue
  }
  set falling [expr {($edge eq "L") != $inverted}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domain_flops $root [list $inst $falling $x $y]
}
if {[llength $stray] > 0} {
  error "scan_stitch: [llength $stray] scan flops on no chain clock, such as [lindex $stray 0]"
}

# Trace every SE pin to scan_en
set enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|ICG)} $master]} {
    continue
  }
  lassign [scan_data_source [$inst findITerm SE]] kind source
  if {$kind ne "port" || [$source getName] ne "scan_en"} {
    incr enable_faults
    puts "scan_stitch: SE of [$inst getName] is not driven from scan_en"
  }
}
if {$enable_faults > 0} {
  error "scan_stitch: $enable_faults SE pins are not on scan_en"
}

# Remove tie cells and buffers that lose their last load
proc scan_drop_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr inputs
    }
  }
  if {$inputs > 0} {
    return
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[scan_is_repeater $master] || [string match TIE* $master]} {
      set upstream {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend upstream [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach upstream_net $upstream {
        scan_drop_dead_driver $upstream_net
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch each domain in serpentine order
set chain_lines {}
set lengths {}
set repeater [$db findMaster BUFx2_ASAP7_75t_R]
set port_repeater [$db findMaster BUFx2_ASAP7_75t_L]
set inserted_buffers 0
dict for {domain chains} $chain_plan {
  set flops [dict get $domain_flops $domain]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    error "scan_stitch: $count scan flops on $domain for $chain_count chains"
  }
  if {$count > $chain_count * $max_chain_length} {
    error "scan_stitch: $count scan flops on $domain exceed $chain_count chains of $max_chain_length"
  }

  # Pick a strip height from the flop density
  set xs [lmap flop $flops {lindex $flop 2}]
  set ys [lmap flop $flops {lindex $flop 3}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
  set strip [expr {max(270.0, sqrt(3.0 * $area / $count))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst falling x y
    set row [expr {int(($y - $y_min) / $strip)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set members [lrange $ordered $first $last]
    set members [concat [lsearch -all -inline -index 1 $members 1] [lsearch -all -inline -index 1 $members 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # Start behind the port buffer, and put one in at the pin where the port has none
    # The port buffers go in before the chains exist, so a scan input with no load gets none. The new
    # buffer is marked dont-touch, since setup repair would otherwise take it out again.
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      set port_buffer [[lindex $sinks 0] getInst]
      set net [[scan_output_iterm $port_buffer] getNet]
    } elseif {[llength $sinks] == 0} {
      set port_buffer [odb::dbInst_create $block $port_repeater "scan_in_buffer_$chain"]
      set pin_box [$scan_in getBBox]
      $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [$port_repeater getHeight]}]
      $port_buffer setPlacementStatus PLACED
      [$port_buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_net_$chain"]
      [$port_buffer findITerm Y] connect $net
      $port_buffer setDoNotTouch 1
      incr inserted_buffers
    } else {
      error "scan_stitch: scan_in\[$chain\] already drives logic other than a port buffer"
    }

    # Link SI to the previous QN
    set position 0
    foreach member $members {
      lassign $member inst falling
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $net
      set net [[$inst findITerm QN] getNet]
      lappend chain_lines [format "%d %d %s %s %s" $chain $position \
        [string map {\\ {}} [$inst getName]] [expr {$falling ? "fall" : "rise"}] $domain]
      incr position
    }

    # Drive scan_out from the last QN, keeping a port buffer if there is one
    set endpoint $scan_out
    set tie_net [$scan_out getNet]
    while {$tie_net ne "NULL"} {
      lassign [scan_net_driver $tie_net] kind driver
      if {$kind ne "pin"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set endpoint [scan_input_iterm $inst {A}]
      set tie_net [$endpoint getNet]
    }
    if {$tie_net ne "NULL"} {
      $endpoint disconnect
      scan_drop_dead_driver $tie_net
    }
    if {$endpoint eq $scan_out && [llength [$net getBTerms]] > 0} {
      set buffer [odb::dbInst_create $block $repeater "scan_out_buffer_$chain"]
      set last_box [[lindex $members end 0] getBBox]
      $buffer setLocation [$last_box xMin] [$last_box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_out_net_$chain"]
      [$buffer findITerm Y] connect $net
    }
    $endpoint connect $net
    lappend lengths $chain [llength $members]
    puts [format "scan_stitch: chain %2d %-8s %5d flops, %4d falling-edge" $chain $domain \
      [llength $members] [llength [lsearch -all -index 1 $members 1]]]
  }
}

# Write the chain list
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel "# chain position instance edge clock"
puts $channel [join $chain_lines \n]
close $channel
puts "scan_stitch: [expr {[llength $lengths] / 2}] chains written to $chain_file"
puts "scan_stitch: $inserted_buffers scan inputs had no port buffer and got one at the pin"
