# Rectangular floorplan, macros, pins and power grid

source flow/common.tcl

# Read the netlist
log_step "floorplan of $::env(PNR_NETLIST)"
read_views
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure cells and macros for the outline
set counts {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [json_object \
      name [json_string [$inst getName]] \
      width [expr {[$master getWidth] / double($dbu)}] \
      height [expr {[$master getHeight] / double($dbu)}]]
  } elseif {[$master isCore]} {
    dict incr counts [$master getName]
  }
}
set areas {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isCore]} {
      lappend areas [$master getName] \
        [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}

# The port number is the first number in a macro's instance name (the capture unit's index).
write_json $pnr_dir/floorplan_query.json [json_object \
  cell_count [json_object {*}$counts] \
  master_area [json_object {*}$areas] \
  macros [json_array {*}$macros] \
  port_pattern [json_string {(\d+)}]]
log_step "[llength $macros] macros, [tcl::mathop::+ {*}[dict values $counts]] standard cells"

# Plan outline, macro rows and regions
puts [exec python3 rect/floorplan.py $pnr_dir/floorplan_query.json $pnr_dir/floorplan.json $pnr_dir/floorplan.tcl]
source $pnr_dir/floorplan.tcl
set width [dict get $plan width]
set height [dict get $plan height]
set arm [dict get $plan arm]

# Make the die and core
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macros
foreach macro [dict get $plan macros] {
  place_macro -macro_name [dict get $macro name] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient] -exact
  [$block findInst [dict get $macro name]] setPlacementStatus FIRM
}

# Reserve every fourth M6 and M7 track
source flow/reserved_tracks.tcl

# Insert taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54
source flow/check_taps.tcl

# Build the power grid
source flow/pdn.tcl

# Place the pins
source rect/pins.tcl

# Swap the flops for scan flops
source flow/scan_swap.tcl
global_connect


# Report the outline
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [dict get $plan core_area]
log_step [format "die %.2f x %.2f um, core %.0f um2" $width $height $core]
log_step [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core}]]

save_step 1_floorplan
