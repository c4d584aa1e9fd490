# Clock hookup of the added registers

source eco/eco_common.tcl
source eco/dr25/common.tcl
source flow/scan_trace.tcl
open_eco_step 2_scan

# Return the clock port that drives a net through buffers and an even number of inverters, or nothing
proc ungated_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver [lindex [scan_net_driver $net] 1]
    if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
      return ""
    }
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Collect the registers whose clock comes from a clock port through repeaters alone, with their leaf nets
# The added registers have no clock gate in the reference synthesis, so they take leaf nets of the same kind.
set leaves {}
set fanouts {}
set roots {}
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]] || [odb::dbBoolProperty_find $inst eco_added] ne "NULL"} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {![dict exists $fanouts [$net getName]]} {
    set root [ungated_root $net]
    dict set fanouts [$net getName] [expr {$root ne "" ? [llength [$net getITerms]] - 1 : -1}]
    if {$root ne ""} {
      dict set roots [$net getName] $root
    }
  }
  if {[dict get $fanouts [$net getName]] >= 0} {
    dict lappend leaves [dict get $roots [$net getName]] [list [inst_centre $inst] [$net getName]]
  }
}
# A leaf may take a quarter more loads than the largest leaf of its clock has
set room {}
dict for {name root} $roots {
  if {![dict exists $room $root] || [dict get $fanouts $name] > [dict get $room $root]} {
    dict set room $root [dict get $fanouts $name]
  }
}
dict for {root largest} $room {
  dict set room $root [expr {$largest + ($largest + 3) / 4}]
  eco_record "leaf nets of $root: [llength [dict get $leaves $root]] registers, the largest leaf with $largest loads"
}

# Hang each added register on the leaf net of the nearest register of its clock whose leaf has room
foreach inst [added_cells] {
  if {![is_register [$inst getMaster]]} continue
  set clock [[odb::dbStringProperty_find $inst eco_clock] getValue]
  set point [inst_centre $inst]
  set best {}
  foreach entry [dict get $leaves $clock] {
    lassign $entry where name
    if {[dict get $fanouts $name] >= [dict get $room $clock]} continue
    set distance [expr {abs([lindex $where 0] - [lindex $point 0]) + abs([lindex $where 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net of $clock has room for [$inst getName]"
  }
  lassign $best distance name
  set net [$block findNet $name]
  connect_pin [$inst findITerm CLK] $net
  dict incr fanouts $name
  set driver [[lindex [scan_net_driver $net] 1] getInst]
  eco_record [format "clocked %s from %s (%s, %d loads), %.2f um from its nearest register" [$inst getName] $name \
    [[$driver getMaster] getName] [dict get $fanouts $name] [expr {$distance / 1000.0}]]
}

# Check that every added register reaches its clock port through repeaters alone
foreach inst [added_cells] {
  if {![is_register [$inst getMaster]]} continue
  set clock [[odb::dbStringProperty_find $inst eco_clock] getValue]
  set root [ungated_root [[$inst findITerm CLK] getNet]]
  if {$root ne $clock} {
    error "eco: [$inst getName] is clocked from '$root', not $clock"
  }
}
set changed [lmap net [eco_nets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
eco_record "clock: [llength $changed] leaf nets take the added registers: $changed"
save_step 2_place
