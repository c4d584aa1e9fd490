# Region density report

proc report_regions {stage} {
  source $::pnr_dir/floorplan.tcl
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Sum the cell area whose centre lies in each region, over the room that macros leave
  set lines [list [format "%-16s %10s %10s %8s" region cells_um2 free_um2 density]]
  dict for {region boxes} [dict get $plan regions] {
    set cell_area 0.0
    set free_area 0.0
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set dy [expr {min($y1, $my1) - max($y0, $my0)}]
        if {$dx > 0 && $dy > 0} {
          set free [expr {$free - double($dx) * $dy}]
        }
      }
      set free_area [expr {$free_area + $free / ($dbu * $dbu)}]
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell [$inst getBBox]
        set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
          set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
      }
    }
    lappend lines [format "%-16s %10.0f %10.0f %7.1f%%" $region $cell_area $free_area \
      [expr {100 * $cell_area / max($free_area, 1)}]]
  }
  file mkdir $::pnr_dir/reports
  set text [open $::pnr_dir/reports/${stage}_regions.txt w]
  puts $text [join $lines \n]
  close $text
  foreach line $lines {
    log_step $line
  }
}
