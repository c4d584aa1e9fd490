# Tap reach in every row

# Check that every site of every row lies within reach of a tap in its own row, and add a tap
# in the middle of any stretch that has none. Short rows beside macros can be left without one.
set reach [expr {round(30.0 * $dbu)}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set site_width [[$tap_master getSite] getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set centres {}
  foreach x [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      lappend centres $x
    }
  }
  set centres [lsort -integer $centres]
  set edges [list [expr {[$box xMin] - $reach}] {*}$centres [expr {[$box xMax] + $reach}]]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}]]
    set right [lindex $edges $i]
    if {$right - $left > 2 * $reach} {
      set x [expr {max([$box xMin], min([$box xMax] - $tap_width, ($left + $right) / 2 - $tap_width / 2))}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      set inst [odb::dbInst_create $block $tap_master TAP_extra_$added]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr added
    }
  }
}
log_step "checked taps in [llength [$block getRows]] rows, added $added"
