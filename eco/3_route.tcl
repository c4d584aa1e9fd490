# Routing of the changed nets

source eco/eco_common.tcl
open_eco_step 2_place
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

# Take the wires off the nets of the added cells and the reconnected endpoints, and route them alone
set nets [eco_nets]
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
eco_record "routing [llength $nets] nets: [lsort [lmap net $nets {$net getName}]]"

# Hold the clock tree nets to M5-M7, as the release flow does
if {[info exists ::env(PNR_CLOCK_LAYER_HOOK)] && $::env(PNR_CLOCK_LAYER_HOOK) ne ""} {
  set clock_tree_net_names [lmap net [clock_tree_nets] {$net getName}]
  source $::env(PNR_CLOCK_LAYER_HOOK)
} else {
  error "eco: no hook holds single nets to layers, so the clock tree nets could move off M5-M7"
}
# Hold every other net as routed, so that the router makes way only with the changed nets
set changed_names [lmap net $nets {$net getName}]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed_names} continue
  set_dont_touch [$net getName]
  incr held
}
eco_record "holding $held other nets as routed"
detailed_route -output_drc $pnr_dir/reports/3_route_drc.rpt -top_routing_layer M7 -verbose 1

# Check antennas on the new wires
set antennas [check_antennas -report_file $pnr_dir/reports/3_route_antennas.rpt]
eco_record "routing: $antennas antenna violations"
if {$antennas > 0} {
  error "eco: the changed nets break the antenna rule, see reports/3_route_antennas.rpt"
}
save_step 3_route
