# Reserved track DRC of the rectangle

set platform $::env(PLATFORM_DIR)
set check_dir $::env(CHECK_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DRC_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Drop the routing blockages, which are the flow's guidance and not drawn metal
set dropped 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "reserved_track_drc: dropped $dropped routing blockages"

# Check the layout as routed
drt::check_drc -output_file $check_dir/reserved_before.rpt -marker_name BEFORE

# Lay a minimum-width wire on every fourth track of M6 and M7 across the die
# A phase other than 0 lays them on used tracks, to show that the check finds what they break.
set die [$block getDieArea]
set phase [expr {[info exists ::env(RESERVED_PHASE)] ? $::env(RESERVED_PHASE) : 0}]
set probe [odb::dbNet_create $block reserved_track_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
set wires 0
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set half [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set index 0
  foreach track $tracks {
    if {$index % 4 == $phase} {
      $encoder newPath $layer ROUTED
      if {$horizontal} {
        $encoder addPoint [expr {[$die xMin] + $half}] $track
        $encoder addPoint [expr {[$die xMax] - $half}] $track
      } else {
        $encoder addPoint $track [expr {[$die yMin] + $half}]
        $encoder addPoint $track [expr {[$die yMax] - $half}]
      }
      incr wires
    }
    incr index
  }
}
$encoder end
puts "reserved_track_drc: laid $wires minimum-width wires on reserved tracks"

# Check the layout with the wires
drt::check_drc -output_file $check_dir/reserved_after.rpt -marker_name AFTER

# Count the markers that the wires add
proc read_markers {path} {
  set markers {}
  set channel [open $path]
  set kind ""
  set sources ""
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type:\s*(.*)} $line -> kind]} {
      set sources ""
    } elseif {[regexp {srcs:\s*(.*)} $line -> sources]} {
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list [string trim $kind] $layer [string trim $box] $sources]
    }
  }
  close $channel
  return $markers
}
set before [read_markers $check_dir/reserved_before.rpt]
set after [read_markers $check_dir/reserved_after.rpt]
set known [dict create]
foreach marker $before {
  dict incr known [lrange $marker 0 2]
}
set added {}
foreach marker $after {
  set key [lrange $marker 0 2]
  set sources [lindex $marker 3]
  set probed [expr {"net:reserved_track_probe" in $sources}]
  set others [lsearch -all -inline -not -exact $sources net:reserved_track_probe]
  if {!$probed && [dict exists $known $key] && [dict get $known $key] > 0} {
    dict incr known $key -1
  } elseif {$probed && [llength $others] == 0} {
    continue
  } else {
    lappend added $marker
  }
}
puts "reserved_track_drc: [llength $before] markers as routed, [llength $after] with the wires, [llength $added] added"
foreach marker [lrange $added 0 9] {
  puts "reserved_track_drc:   [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2] ([lindex $marker 3])"
}
if {[llength $added] > 0} {
  error "reserved_track_drc: FAIL, wires on the reserved tracks add [llength $added] violations"
}
puts "reserved_track_drc: PASS"
