# Netlist edit of release 1.5

# Run the netlist edit of release 1.4 up to its check of the changed nets
# That check takes an input port for a load, and the 1.5 plan feeds added gates from ring input ports. The
# endpoints that the plan reconnects also leave their old nets without a pin, which the 1.4 edit never met.
# Both are dealt with below, before the check runs again.
set script [open eco/dr25/1_netlist.tcl]
set text [read $script]
close $script
set cut [string first "# Check that every changed net has one driver and a load" $text]
if {$cut < 0} {
  error "eco: eco/dr25/1_netlist.tcl has no check of the changed nets to stop at"
}
eval [string range $text 0 [expr {$cut - 1}]]

# Remove the nets that the reconnected endpoints left without a pin
set emptied 0
foreach net [eco_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
eco_record "removed [llength $eco_remove] gates and [expr {$destroyed + $emptied}] nets left without a pin, $emptied of them by reconnected endpoints"

# Check that every changed net has one driver, a cell or an input port, and a load
set bad {}
foreach net [eco_nets] {
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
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
