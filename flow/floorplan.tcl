# Floorplan, macros, pins and power grid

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

# Measure the netlist for the outline
set counts {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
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
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set site [$tap getSite]

# The port number is the first number in a macro's instance name (the capture unit's index).
set query [json_object \
  cell_count [json_object {*}$counts] \
  master_area [json_object {*}$areas] \
  macros [json_array {*}$macros] \
  row_height [expr {[$site getHeight] / double($dbu)}] \
  tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}] \
  port_pattern [json_string {(\d+)}]]
write_json $pnr_dir/floorplan_query.json $query
log_step "[llength $macros] macros, [tcl::mathop::+ {*}[dict values $counts]] standard cells"

# Plan outline, macros and regions
puts [exec python3 flow/floorplan.py $pnr_dir/floorplan_query.json $pnr_dir/floorplan.json $pnr_dir/floorplan.tcl]
source $pnr_dir/floorplan.tcl
set width [dict get $plan width]
set height [dict get $plan height]
set arm [dict get $plan arm]

# Make the L-shaped die and core
initialize_floorplan -die_area [dict get $plan die] -core_area [dict get $plan die] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Cut the top row of the bottom arm short at the notch, since the grid draws no rail along the
# horizontal notch edge
set notch_x [expr {round($width / 2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == round($arm * $dbu) && [$box xMax] > $notch_x} {
    set site [$row getSite]
    set sites [expr {($notch_x - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
    log_step "cut row $name at the notch"
  }
}

# Place the macros
foreach macro [dict get $plan macros] {
  place_macro -macro_name [dict get $macro name] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient] -exact
  [$block findInst [dict get $macro name]] setPlacementStatus FIRM
}

# Keep cells and wires out of the notch
# The routing obstruction starts 0.08 um beyond the notch edges: that keeps the wide-metal
# spacing to the pins on those edges and leaves no room for a wire outside the L.
set notch_x [expr {round($width / 2 * $dbu)}]
set notch_y [expr {round($arm * $dbu)}]
set die_x [expr {round($width * $dbu)}]
set die_y [expr {round($height * $dbu)}]
odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y
set gap [expr {round(0.08 * $dbu)}]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {$notch_x + $gap}] [expr {$notch_y + $gap}] $die_x $die_y
  }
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
source flow/pins.tcl

# Swap the flops for scan flops
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
} else {
  log_step "no scan swap script yet"
}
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
log_step [format "die %.2f x %.2f um, L-shaped core %.0f um2" $width $height $core]
log_step [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core}]]

save_step 1_floorplan
