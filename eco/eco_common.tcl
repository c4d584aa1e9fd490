# Common set-up of the ECO steps

source flow/common.tcl
source flow/clock_nets.tcl
set eco_start $::env(ECO_START)
set eco_plan $::env(ECO_PLAN)
set eco_prefix $::env(ECO_PREFIX)
source $eco_plan

# Open the previous step's database, or the release database for the first step
proc open_eco_step {name} {
  if {$name eq "start"} {
    read_db $::eco_start
    read_libraries
    read_constraints
    set_cell_choice
    set_padding
  } else {
    open_step $name
  }
  set ::block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
}

# Name of an added cell and of the net that it drives
proc eco_cell_name {name} {
  return "$::eco_prefix[string trim $name _]"
}

proc eco_net_name {name} {
  return "$::eco_prefix[string trim $name _]_out"
}

# Return the cells that the plan adds, as found in the database
proc eco_cells {} {
  set cells {}
  foreach gate $::eco_add {
    set inst [$::block findInst [eco_cell_name [lindex $gate 0]]]
    if {$inst eq "NULL"} {
      error "eco: added cell [eco_cell_name [lindex $gate 0]] is missing"
    }
    lappend cells $inst
  }
  return $cells
}

# Mark a net as changed by the ECO, in the database, so that later steps find it by query
proc mark_changed {net} {
  if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_changed 1
  }
}

# Return the nets that the ECO changed: those of the added cells, and those that lost or gained a pin
proc eco_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "eco: the database marks no changed net"
  }
  return $nets
}

# Return the centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Write one line of the ECO's record
proc eco_record {text} {
  set stream [open $::pnr_dir/reports/eco_record.txt a]
  puts $stream $text
  close $stream
  log_step $text
}
