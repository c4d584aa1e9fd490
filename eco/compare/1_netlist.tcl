# Netlist edit of the compare trees

source eco/eco_common.tcl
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

# Mark a net changed, and lift the flow's hold on a scan link so that it can be routed again
proc touch_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    eco_record "lifted the hold on [$net getName] to route it again"
  }
  mark_changed $net
}

# Remove the old cones and the cells that they leave without a load
# The flow holds its nets as routed, so the hold is lifted on each net that a removed cell touches.
set touched {}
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
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}

# Destroy the nets that lost every pin, with their wires, and mark the others
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr destroyed
  } else {
    touch_net $net
  }
}
eco_record "removed [llength $eco_remove] cells and $destroyed nets inside the old cones"

# Find a net of the plan: an old one by name, or a new one named after the cell that drives it
proc plan_net {reference} {
  lassign [split $reference :] kind name
  if {$kind eq "old"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the plan names net $name, which the start database lacks"
    }
    return $net
  }
  set net [$::block findNet [eco_net_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [eco_net_name $name]]
  }
  return $net
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Location of the cell that drives a net
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# Add the trees in the plan's order, leaves first, each aimed at the middle of what drives it
# The last cell of each tree is aimed at its flag register.
set targets {}
foreach entry $eco_add {
  lassign $entry name master kind pins output
  set inst [odb::dbInst_create $block [find_master $master] [eco_cell_name $name]]
  set xs {}
  set ys {}
  foreach {pin reference} $pins {
    set net [plan_net $reference]
    touch_net $net
    [$inst findITerm $pin] connect $net
    if {[dict exists $targets $reference]} {
      lassign [dict get $targets $reference] x y
    } else {
      lassign [driver_location $net] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set net [plan_net $output]
  touch_net $net
  [$inst findITerm Y] connect $net
  if {[string match old:* $output]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_centre [$iterm getInst]] x y
        set xs [list $x]
        set ys [list $y]
      }
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set targets "new:$name" [list $x $y]
  $inst setLocation $x $y
}
global_connect
eco_record "added [llength $eco_add] cells of the compare trees"

# Check that every changed net has one driver and a load
set bad {}
foreach net [eco_nets] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads < 1} {
    lappend bad "[$net getName] ($drivers drivers, $loads loads)"
  }
}
if {[llength $bad]} {
  error "eco: changed nets without one driver and a load: $bad"
}
eco_record "netlist: [llength [eco_nets]] nets marked changed, each with one driver and a load"
save_step 1_netlist
