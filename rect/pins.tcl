# Pin placement on the rectangle

# List the ports and the M5 straps that pins on the north and south edges must avoid
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [json_string [$bterm getName]]
}
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [json_array [$box xMin] [$box xMax]]
      }
    }
  }
}
write_json $pnr_dir/pins_query.json [json_object \
  ports [json_array {*}$ports] \
  m5_straps [json_array {*}[lsort -unique $straps]]]

# Plan the pins and place them
puts [exec python3 rect/pins.py $pnr_dir/floorplan.json $pnr_dir/pins_query.json $pnr_dir/pins_placed.tcl]
source $pnr_dir/pins_placed.tcl
