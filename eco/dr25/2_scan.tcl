# Scan hookup of the added registers

source eco/eco_common.tcl
source eco/dr25/common.tcl
source flow/scan_trace.tcl
open_eco_step 2_cells

set chain_plan {clk_la {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} clk_ring {20}}
# Links of added flops longer than this get a buffer at their driving end
set link_reach_um 25

# Trace every chain from its scan input, through the repeaters of each link
proc trace_chains {} {
  set next {}
  set heads {}
  foreach inst [$::block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lassign [scan_data_source [$inst findITerm SI]] kind source
    if {$kind eq "cell"} {
      dict set next [$source getName] $inst
    } elseif {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} [$source getName] -> chain]} {
      dict set heads $chain $inst
    } else {
      error "eco: the scan input of [$inst getName] comes from no flop and no scan port"
    }
  }
  set chains {}
  dict for {chain inst} $heads {
    set members [list $inst]
    while {[dict exists $next [$inst getName]]} {
      set inst [dict get $next [$inst getName]]
      lappend members $inst
    }
    dict set chains $chain $members
  }
  return $chains
}

set added {}
foreach inst [added_cells] {
  if {[is_register [$inst getMaster]]} {
    dict set added [plain_name $inst] $inst
  }
}
set traced [trace_chains]

# Return whether a scan flop captures on the falling edge of its clock
proc falling_edge {inst} {
  lassign [scan_clock_root [$inst findITerm CLK]] root inverted
  expr {[string match SDFL* [[$inst getMaster] getName]] != $inverted}
}

# Walk each chain and collect its links, each with the net that feeds the later flop's SI
# A link keeps its repeaters ahead of the added flop, so that the hold buffers of release 1.2 stay in place.
# Only a link into a rising-edge flop takes an added flop: ahead of a falling-edge flop, the added flop and
# that flop would shift in the same cycle, and the chain would lose a stage.
set links {}
set lengths {}
set chain_of {}
dict for {clock chains} $chain_plan {
  foreach chain $chains {
    set members [dict get $traced $chain]
    foreach earlier [lrange $members 0 end-1] later [lrange $members 1 end] {
      if {[falling_edge $later]} continue
      set feed [[$later findITerm SI] getNet]
      set driver [lindex [scan_net_driver $feed] 1]
      lappend links [list $chain [inst_centre [$driver getInst]] [inst_centre $later] [$feed getName] [$later getName]]
    }
    dict set lengths $chain [llength $members]
    dict set chain_of $chain $clock
  }
}
foreach chain [dict keys $lengths] {
  eco_record "chain $chain on [dict get $chain_of $chain]: [dict get $lengths $chain] flops"
}

# Give each chain of a clock room up to the even share of its flops and the added ones
set room {}
dict for {clock chains} $chain_plan {
  set total 0
  foreach chain $chains {
    incr total [dict get $lengths $chain]
  }
  foreach entry $eco_registers {
    if {[lindex $entry 2] eq $clock} {
      incr total
    }
  }
  set share [expr {($total + [llength $chains] - 1) / [llength $chains]}]
  foreach chain $chains {
    dict set room $chain [expr {$share - [dict get $lengths $chain]}]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Extra wire of an added flop between the driver of a link and its later flop
proc link_cost {link point} {
  lassign $link chain from to
  expr {[distance $from $point] + [distance $point $to] - [distance $from $to]}
}

# Best link of each chain for an added flop
proc best_links {point clock} {
  set best {}
  foreach index [dict get $::link_index $clock] {
    set link [lindex $::links $index]
    set chain [lindex $link 0]
    set cost [link_cost $link $point]
    if {![dict exists $best $chain] || $cost < [lindex [dict get $best $chain] 0]} {
      dict set best $chain [list $cost $index]
    }
  }
  return $best
}

proc index_links {} {
  set ::link_index {}
  foreach clock [dict keys $::chain_plan] {
    dict set ::link_index $clock {}
  }
  set index 0
  foreach link $::links {
    dict lappend ::link_index [dict get $::chain_of [lindex $link 0]] $index
    incr index
  }
}

# Enable net of the scan flop of the start nearest to a point
set enables {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $added [plain_name $inst]]} {
    lappend enables [list {*}[inst_centre $inst] [[$inst findITerm SE] getNet]]
  }
}
proc nearest_enable {point} {
  lassign $point x y
  set best {}
  foreach enable $::enables {
    lassign $enable ex ey net
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Join the added flops one at a time, always the one whose cheapest link with room adds the least wire
# Each join splits its link in two, so that a later flop can sit beside an earlier one on the same chain.
index_links
set waiting {}
foreach entry $eco_registers {
  lassign $entry name master clock
  set inst [dict get $added $name]
  dict set waiting $name [list $inst $clock [inst_centre $inst] [best_links [inst_centre $inst] $clock]]
}
set joined 0
while {[dict size $waiting]} {
  set choice {}
  dict for {name item} $waiting {
    lassign $item inst clock point best
    dict for {chain found} $best {
      if {[dict get $room $chain] <= 0} continue
      if {$choice eq "" || [lindex $found 0] < [lindex $choice 0]} {
        set choice [list [lindex $found 0] $name [lindex $found 1]]
      }
    }
  }
  if {$choice eq ""} {
    error "eco: no chain has room for [dict keys $waiting]"
  }
  lassign $choice cost name index
  lassign [dict get $waiting $name] inst clock point
  dict unset waiting $name
  lassign [lindex $links $index] chain from to feed_name later_name
  set feed [$block findNet $feed_name]
  set later [$block findInst $later_name]

  # Take SI from the link's net, give the later flop the added one's QN, and SE from the nearest scan flop's
  # enable, a leaf of the scan_en tree
  connect_pin [$inst findITerm SI] $feed
  set shift_in [$later findITerm SI]
  $shift_in disconnect
  set output [[$inst findITerm QN] getNet]
  connect_pin $shift_in $output
  connect_pin [$inst findITerm SE] [nearest_enable $point]
  dict incr room $chain -1
  incr joined
  eco_record [format "joined %s to chain %d ahead of %s, %.2f um of added link" $name $chain $later_name \
    [expr {$cost / 1000.0}]]

  # Split the link, and find the best links again where the split one was best
  lset links $index [list $chain $from $point $feed_name $name]
  lappend links [list $chain $point $to [$output getName] $later_name]
  index_links
  dict for {other item} $waiting {
    lassign $item other_inst other_clock other_point best
    if {$other_clock eq $clock} {
      dict set waiting $other [list $other_inst $other_clock $other_point [best_links $other_point $other_clock]]
    }
  }
}

# Buffer each link of an added flop that runs far, at its driving end, so that the long wire loads neither
# the added flop's functional output nor that of the flop ahead of it
read_free_sites {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set reach [expr {$link_reach_um * 1000}]
set buffers 0
foreach name [lsort [dict keys $added]] {
  set inst [dict get $added $name]
  set shift_in [$inst findITerm SI]
  set incoming [list [lindex [scan_net_driver [$shift_in getNet]] 1] $shift_in]
  set outgoing {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set outgoing [list [$inst findITerm QN] $iterm]
    }
  }
  foreach link [list $incoming $outgoing] {
    if {![llength $link]} continue
    lassign $link source sink
    if {![is_register [[$source getInst] getMaster]]} continue
    set from [inst_centre [$source getInst]]
    set length [distance $from [inst_centre [$sink getInst]]]
    if {$length <= $reach} continue
    incr buffers
    set buffer [odb::dbInst_create $block $buffer_master "$eco_prefix[format scan_%d $buffers]"]
    odb::dbBoolProperty_create $buffer eco_added 1
    set net [odb::dbNet_create $block "$eco_prefix[format scan_%d $buffers]_out"]
    $net setSigType SIGNAL
    connect_pin [$buffer findITerm A] [$sink getNet]
    $sink disconnect
    connect_pin $sink $net
    connect_pin [$buffer findITerm Y] $net
    place_near $buffer {*}$from
    eco_record [format "buffered the %.2f um link from %s to %s with %s" [expr {$length / 1000.0}] \
      [[$source getInst] getName] [[$sink getInst] getName] [$buffer getName]]
  }
}
eco_record "scan: $buffers link buffers, for the links of added flops over $link_reach_um um"
global_connect

# Trace the chains again, and check their lengths against the even share of each clock
set traced [trace_chains]
dict for {clock chains} $chain_plan {
  set counts {}
  foreach chain $chains {
    set count [llength [dict get $traced $chain]]
    lappend counts $count
    eco_record "chain $chain on $clock: $count flops after the hookup"
  }
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    error "eco: the chains of $clock differ by $spread flops"
  }
}
set on_chain {}
foreach inst [concat {*}[dict values $traced]] {
  dict set on_chain [plain_name $inst] 1
}
set stray [lmap name [dict keys $added] {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
if {[llength $stray]} {
  error "eco: added flops on no chain: $stray"
}
eco_record "scan: $joined added flops joined, every chain within one flop of the others on its clock"
check_placement -verbose
save_step 2_scan
