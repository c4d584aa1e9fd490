# Routing of the repair pass

source eco/eco_common.tcl

# Route the changed nets with the shared step, where the plan resizes or adds a cell
# A plan of swaps alone, or an empty one, marks no net, and the shared step stops on that. The router then
# runs over the held routes alone, so that the pass still reports the markers of the block as it stands.
if {[llength $eco_resize] || [llength $eco_add]} {
  source eco/3_route.tcl
} else {
  open_eco_step 2_place
  read_constraints
  set_routing_layers -signal M2-M7 -clock M5-M7
  eco_record "routing 0 nets: "

  # Hold every net as routed
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set_dont_touch [$net getName]
    incr held
  }
  eco_record "holding all $held nets as routed, since the plan changes no net"
  detailed_route -output_drc $pnr_dir/reports/3_route_drc.rpt -top_routing_layer M7 -verbose 1

  # Check antennas on the held wires
  set antennas [check_antennas -report_file $pnr_dir/reports/3_route_antennas.rpt]
  eco_record "routing: $antennas antenna violations"
  if {$antennas > 0} {
    error "eco: the block breaks the antenna rule, see reports/3_route_antennas.rpt"
  }
  save_step 3_route
}
