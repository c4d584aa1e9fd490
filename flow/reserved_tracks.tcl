# Reserved M6 and M7 tracks

# Block every fourth track of M6 and M7, counted from the die's lower-left corner, with a
# minimum-width obstruction across the L. A minimum-width blockage keeps the usual 0.032 um
# spacing to wires on the neighbouring tracks.
set tech [[ord::get_db] getTech]
set die_width [expr {round($width * $dbu)}]
set die_height [expr {round($height * $dbu)}]
set arm_height [expr {round($arm * $dbu)}]
set reserved 0
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set half [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set index 0
  foreach track $tracks {
    if {$index % 4 == 0} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set end [expr {$track + $half > $arm_height ? $die_width / 2 : $die_width}]
        odb::dbObstruction_create $block $layer 0 [expr {$track - $half}] $end [expr {$track + $half}]
      } else {
        set end [expr {$track + $half > $die_width / 2 ? $arm_height : $die_height}]
        odb::dbObstruction_create $block $layer [expr {$track - $half}] 0 [expr {$track + $half}] $end
      }
      incr reserved
    }
    incr index
  }
}
log_step "reserved $reserved tracks on M6 and M7"
