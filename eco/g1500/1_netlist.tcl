# Netlist edit of the grade's plan

source eco/eco_common.tcl
open_eco_step start
file mkdir $pnr_dir/reports
file delete -force $pnr_dir/reports/eco_record.txt
eco_record "start database $eco_start, plan $eco_plan"
set db [ord::get_db]

# Clear the marks of the release 1.1 ECO, whose nets stay as routed
set cleared 0
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net eco_changed]
  if {$mark ne "NULL"} {
    odb::dbProperty_destroy $mark
    incr cleared
  }
}
eco_record "cleared the marks of $cleared nets that the release 1.1 ECO changed"

# Return a cell of the plan, checked against the master that the plan read
proc planned_inst {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the plan names $name, which the start database lacks"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName] in the start database, the plan read $master"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Swap the threshold flavours, which share outline and pins
foreach entry $eco_swap {
  lassign $entry name start planned
  set inst [planned_inst $name $start]
  set master [find_master $planned]
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: $planned is not as wide as $start"
  }
  $inst swapMaster $master
}
eco_record "swapped [llength $eco_swap] cells to a faster flavour"

# Resize in place: the cell keeps its lower left corner and grows over the fill to its right
set removed_fill 0
foreach entry $eco_resize {
  lassign $entry name start planned
  set inst [planned_inst $name $start]
  set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  $inst swapMaster [find_master $planned]
  # A flipped cell keeps its origin on the far side, so the corner is set back
  $inst setLocation {*}$corner
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin]] ne $corner} {
    error "eco: $name moved from $corner to [$box xMin] [$box yMin]"
  }
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} continue
    set fill [$other getBBox]
    if {[$fill yMin] == [$box yMin] && [$fill xMin] < [$box xMax] && [$fill xMax] > [$box xMin]} {
      eco_record "removed fill [$other getName] under $name"
      odb::dbInst_destroy $other
      incr removed_fill
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      mark_changed [$iterm getNet]
    }
  }
  eco_record "resized $name from $start to $planned"
}

# Put each hold buffer between its register input and the net that fed it, and give each split load a
# copy of its driver
foreach entry $eco_add {
  lassign $entry name master kind
  if {$kind eq "hold"} {
    set endpoint [lindex $entry 3]
    regexp {^(.*)/([^/]+)$} $endpoint -> register pin
    set load [[$block findInst $register] findITerm $pin]
    if {$load eq "NULL"} {
      error "eco: the plan names $endpoint, which the start database lacks"
    }
    set net [$load getNet]
    # The flow holds the scan links as they were stitched, so the hold is lifted for this edit
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      eco_record "lifted the hold on [$net getName] to buffer it"
    }
    set buffer [odb::dbInst_create $block [find_master $master] [eco_cell_name $name]]
    set output [odb::dbNet_create $block [eco_net_name $name]]
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[$load getInst] getLocation]
    mark_changed $net
    mark_changed $output
    eco_record "added [$buffer getName] $master ahead of $endpoint"
  } elseif {$kind eq "split"} {
    lassign [lrange $entry 3 4] driver_name sink_name
    set driver [planned_inst $driver_name $master]
    regexp {^(.*)/([^/]+)$} $sink_name -> sink_inst pin
    set sink [[$block findInst $sink_inst] findITerm $pin]
    set copy [odb::dbInst_create $block [find_master $master] [eco_cell_name $name]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getNet] isDoNotTouch]} {
          [$iterm getNet] setDoNotTouch 0
          eco_record "lifted the hold on [[$iterm getNet] getName] to load it with a copy"
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        mark_changed [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [odb::dbNet_create $block [eco_net_name $name]]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $output
      }
    }
    mark_changed [$sink getNet]
    if {[[$sink getNet] isDoNotTouch]} {
      [$sink getNet] setDoNotTouch 0
      eco_record "lifted the hold on [[$sink getNet] getName] to move a load off it"
    }
    $sink disconnect
    $sink connect $output
    mark_changed $output
    $copy setLocation {*}[$driver getLocation]
    eco_record "added [$copy getName] $master, a copy of $driver_name that drives $sink_name alone"
  } else {
    error "eco: the plan adds $name as $kind, which this step does not know"
  }
}
global_connect
eco_record "netlist: [llength $eco_swap] swapped, [llength $eco_resize] resized, [llength $eco_add] added, $removed_fill fill cells removed"
save_step 1_netlist
