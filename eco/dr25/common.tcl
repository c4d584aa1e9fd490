# Shared procedures of the release 1.4 steps

# Mark a net changed, and lift the flow's hold on a scan link so that it can be routed again
proc touch_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    eco_record "lifted the hold on [$net getName] to route it again"
  }
  mark_changed $net
}

# Name of an instance as the netlists give it, and as the database keeps it, with its brackets escaped
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Connect a pin to a net, marking the net changed first, since a held net refuses new pins
proc connect_pin {iterm net} {
  touch_net $net
  $iterm connect $net
}

# Return the cells that the ECO added, as marked in the database
proc added_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Return a net and the copies that buffers make of it, leaving out the buffers of scan links
# Repair buffered the nets of the start database, so a signal may be taken from a copy near the new cell.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set scan 0
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          set scan 1
        }
      }
      if {!$scan} {
        lappend copies [$output getNet]
      }
    }
  }
  return $copies
}

# Return the copy whose nearest pin of a start cell lies closest to a point
proc nearest_copy {net point} {
  lassign $point x y
  set best $net
  set best_distance ""
  foreach copy [buffered_copies $net] {
    foreach iterm [$copy getITerms] {
      if {[odb::dbBoolProperty_find [$iterm getInst] eco_added] ne "NULL"} continue
      lassign [inst_centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# Free sites

# Read the rows and what blocks them: every placed cell but fill and those left out, the macros and the
# blockages. A cell of the padded list keeps a site on each side that no other cell's padding may share,
# as the placement check reads it.
proc read_free_sites {left_out} {
  set ::rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
  }
  set ::rows [lsort -integer -index 0 $::rows]
  set ::site [lindex $::rows 0 3]
  set ::padded {}
  set text [open $::pnr_dir/padded_cells.txt]
  foreach name [split [read $text] "\n"] {
    if {$name ne ""} {
      dict set ::padded $name 1
    }
  }
  close $text

  set skip {}
  foreach inst $left_out {
    dict set skip [$inst getName] 1
  }
  set ::blocked {}
  set ::fills {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      dict lappend ::fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
      continue
    }
    if {[dict exists $skip [$inst getName]] || ![$inst isPlaced]} continue
    if {[[$inst getMaster] isBlock]} {
      block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
      set pad [padding [$inst getMaster]]
      dict lappend ::blocked [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set ::removed_fill {}
}

proc block_box {x0 y0 x1 y1} {
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 site orient row_top
    if {$row_y < $y1 && $row_top > $y0 && $row_x0 < $x1 && $row_x1 > $x0} {
      dict lappend ::blocked $row_y [list $x0 $x1]
    }
  }
}

proc padding {master} {
  expr {[dict exists $::padded [$master getName]] ? $::site : 0}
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

# Place a cell at the free site nearest to a point where its padding and its neighbours' keep clear of each
# other, remove the fill under it, and return the distance in database units
proc place_near {inst target_x target_y} {
  set search_rows 40
  set master [$inst getMaster]
  set width [$master getWidth]
  set pad [padding $master]
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 site orient
    if {abs($row_y - $target_y) > $search_rows * [$master getHeight]} continue
    foreach stretch [free_stretches $row] {
      lassign $stretch x0 x1
      set low [expr {$x0 + $pad}]
      set high [expr {$x1 - $pad - $width}]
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
  dict lappend ::blocked $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
  if {[dict exists $::fills $y]} {
    foreach fill [dict get $::fills $y] {
      lassign $fill fill_x0 fill_x1 other
      if {$fill_x0 < $x + $width && $fill_x1 > $x && ![dict exists $::removed_fill $other]} {
        dict set ::removed_fill $other 1
        odb::dbInst_destroy $other
      }
    }
  }
  return $distance
}
