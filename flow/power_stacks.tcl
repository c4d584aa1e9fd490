# M5 to M8 supply stacks

# Join every M5 strap to every M8 strap of its net through single-cut via stacks. Each stack
# lands on a free M6 and a free M7 track with a minimum-width pad, long enough for the minimum
# area, so M6 and M7 carry no wide metal and nothing on a reserved track. The V5 cut sits on the
# strap and the V6 and V7 cuts on the nearest free M7 track, joined by the M6 pad, since a narrow
# strap may cover a reserved M7 track alone.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set pad_half_width 16
set pad_half_length 35
set stacks_per_crossing 4
set track_gap 3

# Return the free tracks of a layer, those whose index is not a multiple of four
proc free_tracks {layer} {
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set free {}
  set index 0
  foreach track $tracks {
    if {$index % 4 != 0} {
      lappend free $track
    }
    incr index
  }
  return $free
}

# Return the tracks that lie within low and high
proc tracks_within {tracks low high} {
  set found {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend found $track
    }
  }
  return $found
}

proc by_distance {centre a b} {
  expr {abs($a - $centre) - abs($b - $centre)}
}

set free_m6 [free_tracks $m6]
set free_m7 [free_tracks $m7]
set total 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps_m5 {}
  set straps_m8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M5"} {
        lappend straps_m5 $rect
      } elseif {$layer eq "M8"} {
        lappend straps_m8 $rect
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach m8 $straps_m8 {
    lassign $m8 m8_x0 m8_y0 m8_x1 m8_y1
    set rows [tracks_within $free_m6 [expr {$m8_y0 + 20}] [expr {$m8_y1 - 20}]]
    set picked {}
    set last -1000000
    foreach y $rows {
      if {$y - $last >= $track_gap * 64 && [llength $picked] < $stacks_per_crossing} {
        lappend picked $y
        set last $y
      }
    }
    foreach m5 $straps_m5 {
      lassign $m5 m5_x0 m5_y0 m5_x1 m5_y1
      if {$m5_x1 <= $m8_x0 || $m5_x0 >= $m8_x1 || $m5_y1 <= $m8_y0 || $m5_y0 >= $m8_y1} continue
      set centre [expr {($m5_x0 + $m5_x1) / 2}]
      set columns [tracks_within $free_m7 [expr {$centre - 64}] [expr {$centre + 64}]]
      set x [lindex [lsort -command [list by_distance $centre] $columns] 0]
      set x5 [expr {max($m5_x0 + 12, min($m5_x1 - 12, $x))}]
      foreach y $picked {
        if {$y - $pad_half_length < $m5_y0 || $y + $pad_half_length > $m5_y1} continue
        odb::dbSBox_create $swire $via56 $x5 $y STRIPE
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        set left [expr {min($x, $x5) - $pad_half_length}]
        set right [expr {max($left + 2 * $pad_half_length, max($x, $x5) + 27)}]
        odb::dbSBox_create $swire $m6 $left [expr {$y - $pad_half_width}] $right [expr {$y + $pad_half_width}] STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$y - $pad_half_length}] \
          [expr {$x + $pad_half_width}] [expr {$y + $pad_half_length}] STRIPE
        incr count
      }
    }
  }
  log_step "$count M5 to M8 stacks on $net_name"
  incr total $count
}
