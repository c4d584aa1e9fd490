# Placement of the added cells in free sites

source eco/eco_common.tcl
open_eco_step 1_netlist

# Collect what no added cell may overlap, row by row: every cell but fill, the macros and the blockages
proc is_fill {master} {
  string match FILLER* [$master getName]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]

set blocked {}
proc block_box {x0 y0 x1 y1} {
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 site orient row_top
    if {$row_y < $y1 && $row_top > $y0 && $row_x0 < $x1 && $row_x1 > $x0} {
      dict lappend ::blocked $row_y [list $x0 $x1]
    }
  }
}

set added [lmap inst [eco_cells] {$inst getName}]
set fills {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[is_fill [$inst getMaster]]} {
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    continue
  }
  if {[$inst getName] in $added} continue
  if {[[$inst getMaster] isBlock]} {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the free stretches of a row between the cells that block it
proc free_stretches {row} {
  lassign $row row_y row_x0 row_x1
  set stretches {}
  set start $row_x0
  set spans [expr {[dict exists $::blocked $row_y] ? [dict get $::blocked $row_y] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend stretches [list $start [expr {min($x0, $row_x1)}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $row_x1} {
    lappend stretches [list $start $row_x1]
  }
  return $stretches
}

# Place each added cell at the nearest site that leaves a free site on each side
# The free site beside the cell keeps rule 2 for the added cell and for a padded neighbour alike.
set search_rows 40
foreach inst [eco_cells] {
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] target_x target_y
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site orient
    if {abs($row_y - $target_y) > $search_rows * [$master getHeight]} continue
    foreach stretch [free_stretches $row] {
      lassign $stretch x0 x1
      set low [expr {$x0 + $site}]
      set high [expr {$x1 - $site - $width}]
      if {$high < $low} continue
      set x [expr {min(max($target_x, $low), $high)}]
      set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site}]
      if {$x > $high} {
        set x [expr {$x - $site}]
      }
      if {$x < $low} continue
      set distance [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y $orient]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName] within $search_rows rows"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend blocked $y [list $x [expr {$x + $width}]]
  eco_record [format "placed %s %s at (%.3f, %.3f) %s, %.2f um from its target" [$inst getName] [$master getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [expr {$distance / 1000.0}]]
}

# Remove the fill under the added cells
set removed_fill 0
foreach inst [eco_cells] {
  set box [$inst getBBox]
  if {![dict exists $fills [$box yMin]]} continue
  foreach fill [dict get $fills [$box yMin]] {
    lassign $fill fill_x0 fill_x1 other
    if {$fill_x0 < [$box xMax] && $fill_x1 > [$box xMin]} {
      eco_record "removed fill [$other getName] under [$inst getName]"
      odb::dbInst_destroy $other
      incr removed_fill
    }
  }
}
eco_record "placement: [llength [eco_cells]] cells placed, $removed_fill fill cells removed under them"
check_placement -verbose
save_step 2_place
