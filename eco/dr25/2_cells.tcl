# Placement of the added cells in free sites

source eco/eco_common.tcl
source eco/dr25/common.tcl
open_eco_step 1_netlist

# Find the free sites around every cell but the added ones
set cells [added_cells]
read_free_sites $cells

# Place the registers first, then the gates, each at the nearest site where its padding and its neighbours'
# keep clear of each other
set registers {}
set gates {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
  if {[is_register [$inst getMaster]]} {
    lappend registers $inst
  } else {
    lappend gates $inst
  }
}
set order [concat $registers $gates]
set total 0.0
set farthest 0.0
foreach inst $order {
  lassign [$inst getLocation] target_x target_y
  set distance [expr {[place_near $inst $target_x $target_y] / 1000.0}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
  lassign [$inst getLocation] x y
  eco_record [format "placed %s %s at (%.3f, %.3f) %s, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient] $distance]
}
eco_record [format "placement: %d cells placed, %.2f um from their targets on average and %.2f um at most" \
  [llength $cells] [expr {$total / [llength $cells]}] $farthest]
eco_record "placement: [dict size $removed_fill] fill cells removed under the added cells"
check_placement -verbose
save_step 2_cells
