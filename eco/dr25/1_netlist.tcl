# Netlist edit of release 1.4

source eco/eco_common.tcl
source eco/dr25/common.tcl
open_eco_step start
file mkdir $pnr_dir/reports
file delete -force $pnr_dir/reports/eco_record.txt
eco_record "start database $eco_start, plan $eco_plan"
set db [ord::get_db]

# Clear the marks of the earlier ECOs, whose nets stay as routed
set cleared 0
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net eco_changed]
  if {$mark ne "NULL"} {
    odb::dbProperty_destroy $mark
    incr cleared
  }
}
eco_record "cleared the marks of $cleared nets that earlier ECOs changed"

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Find a net of the plan, or create a new one
proc plan_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Remove the gates that only the replaced logic used, and note where each old driver stood
set touched {}
set old_places {}
foreach entry $eco_remove {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the plan removes $name, which the start database lacks"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName] in the start database, the plan read $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
    $net setDoNotTouch 0
    if {[$iterm isOutputSignal]} {
      dict set old_places [$net getName] [inst_centre $inst]
    }
  }
  odb::dbInst_destroy $inst
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && $name ni $eco_rewire} {
    odb::dbNet_destroy $net
    incr destroyed
  } else {
    touch_net $net
  }
}
eco_record "removed [llength $eco_remove] gates and $destroyed nets left without a pin"

# Cut each substituted net from the driver that the plan keeps for its other outputs
foreach name $eco_rewire {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the plan drives net $name anew, which the start database lacks"
  }
  touch_net $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set old_places $name [inst_centre [$iterm getInst]]
      eco_record "cut $name from [[$iterm getInst] getName]"
      $iterm disconnect
    }
  }
}

# Move the loads of each merged net onto the net with its new function
foreach entry $eco_merge {
  lassign $entry name onto
  set net [$block findNet $name]
  set target [plan_net $onto]
  touch_net $net
  foreach iterm [$net getITerms] {
    $iterm disconnect
    if {![$iterm isOutputSignal]} {
      connect_pin $iterm $target
    }
  }
  eco_record "moved the loads of $name onto $onto"
  odb::dbNet_destroy $net
}

# Create the added registers and gates, with their output nets
set added {}
foreach entry $eco_registers {
  lassign $entry name master clock output input
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  connect_pin [$inst findITerm QN] [plan_net $output]
  odb::dbStringProperty_create $inst eco_clock $clock
  lappend added $inst
}
foreach entry $eco_add {
  lassign $entry name master outputs inputs
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin output} $outputs {
    connect_pin [$inst findITerm $pin] [plan_net $output]
  }
  lappend added $inst
}
foreach inst $added {
  odb::dbBoolProperty_create $inst eco_added 1
}
eco_record "created [llength $eco_registers] registers and [llength $eco_add] gates"

# Connect the inputs to the plan's nets, and move each replaced endpoint onto its new source
foreach entry $eco_registers {
  lassign $entry name master clock output input
  connect_pin [[$block findInst $name] findITerm D] [plan_net $input]
}
foreach entry $eco_add {
  lassign $entry name master outputs inputs
  set inst [$block findInst $name]
  foreach {pin input} $inputs {
    connect_pin [$inst findITerm $pin] [plan_net $input]
  }
}
foreach entry $eco_reconnect {
  lassign $entry name pin input
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  touch_net $old
  $iterm disconnect
  connect_pin $iterm [plan_net $input]
  eco_record "reconnected $name/$pin from [$old getName] to $input"
}

# Return the location of each pin on a net other than the given instance's, and whether it can move
proc net_points {net self} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $self} continue
    if {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"} {
      lappend points [list movable [$inst getName]]
    } else {
      lappend points [list fixed [inst_centre $inst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {![llength $points] && [dict exists $::old_places [$net getName]]} {
    lappend points [list fixed [dict get $::old_places [$net getName]]]
  }
  return $points
}

# Aim each added cell at the middle of its nets' other pins, by repeated averaging
# Each net pulls with the same weight, and a register is also pulled to the nearest register of its array.
set nets_of {}
foreach inst $added {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set points [net_points [$iterm getNet] $inst]
    if {[llength $points]} {
      lappend groups $points
    }
  }
  dict set nets_of [$inst getName] $groups
}
proc register_sibling {name} {
  if {![regexp {^(.*)\[([0-9]+)\](\$[^$]*)?$} $name -> stem index suffix]} {
    return ""
  }
  for {set step 1} {$step < 64} {incr step} {
    foreach other [list [expr {$index - $step}] [expr {$index + $step}]] {
      set found [$::block findInst "$stem\[$other\]$suffix"]
      if {$found ne "NULL" && [odb::dbBoolProperty_find $found eco_added] eq "NULL"} {
        return $found
      }
    }
  }
  return ""
}
set places {}
foreach inst $added {
  set groups [dict get $nets_of [$inst getName]]
  if {[is_register [$inst getMaster]]} {
    set sibling [register_sibling [plain_name $inst]]
    if {$sibling ne ""} {
      lappend groups [list [list fixed [inst_centre $sibling]]]
      dict set nets_of [$inst getName] $groups
      eco_record "register [$inst getName] is drawn to [$sibling getName]"
    }
  }
  set xs {}
  set ys {}
  foreach group $groups {
    foreach point $group {
      if {[lindex $point 0] eq "fixed"} {
        lappend xs [lindex $point 1 0]
        lappend ys [lindex $point 1 1]
      }
    }
  }
  if {[llength $xs]} {
    dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap place [dict values $places] {lindex $place 0}]] / [dict size $places]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap place [dict values $places] {lindex $place 1}]] / [dict size $places]}]
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    dict set places [$inst getName] [list $start_x $start_y]
  }
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach group [dict get $nets_of [$inst getName]] {
      set gx 0.0
      set gy 0.0
      foreach point $group {
        lassign $point kind where
        if {$kind eq "movable"} {
          set where [dict get $places $where]
        }
        set gx [expr {$gx + [lindex $where 0]}]
        set gy [expr {$gy + [lindex $where 1]}]
      }
      set sum_x [expr {$sum_x + $gx / [llength $group]}]
      set sum_y [expr {$sum_y + $gy / [llength $group]}]
      incr weight
    }
    dict set next [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
  }
  set places $next
}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Take each input of an added cell from the copy of its net nearest to the cell
set moved 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set copy [nearest_copy $net [inst_centre $inst]]
    if {$copy ne $net} {
      $iterm disconnect
      connect_pin $iterm $copy
      incr moved
    }
  }
}
eco_record "$moved inputs of added cells take a buffered copy of their net"
global_connect

# Mark every net of the added cells
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch_net [$iterm getNet]
    }
  }
}

# Check that every changed net has one driver and a load
set bad {}
foreach net [eco_nets] {
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    lappend bad "[$net getName] ($drivers drivers, $loads loads)"
  }
}
if {[llength $bad]} {
  error "eco: changed nets without one driver and a load: $bad"
}
eco_record "netlist: [llength [eco_nets]] nets marked changed, each with one driver and a load"
save_step 1_netlist
