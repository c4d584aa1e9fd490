# Planning step of the grade's timing ECO

source flow/common.tcl
source flow/clock_nets.tcl
source eco/g1500/timing.tcl
set plan_path $::env(ECO_PLAN)
set record_path $pnr_dir/reports/plan_record.txt
file mkdir $pnr_dir/reports
set record [open $record_path w]
proc plan_record {text} {
  puts $::record $text
  flush $::record
  log_step $text
}

read_db $::env(ECO_START)
read_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF_$corner)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Setup margin at the slow corner, in ps
# The release 1.1 flow read setup 3.3 ps better than sign-off did on the same layout, and the margin covers
# that twice over. The plan changes no database, so it writes its choices as Tcl for the ECO steps.
set margin [expr {double($::env(ECO_SETUP_MARGIN))}]
# Hold margin at either corner, in ps, that no swap may take an endpoint under
set hold_margin [expr {double($::env(ECO_HOLD_MARGIN))}]
# Bound on the share of SLVT cells, in percent
set slvt_bound [expr {double($::env(ECO_SLVT_BOUND))}]
# Attempt 1 swaps logic cells only, 2 registers too, 3 also upsizes, 4 also splits loads
set attempt $::env(ECO_ATTEMPT)

# The cells that drive the clock network stay as they are
set clock_cells {}
foreach net [clock_network_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Next faster flavour of a cell's master, or nothing
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return ""
  }
  set faster [$::db findMaster $stem[dict get {R L L SL} $flavour]]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

# May the plan swap this cell: a logic cell outside the clock network
# A register's flavours share its clock pin too, so the tree keeps its cells, places and sinks.
proc changeable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_clock_gate $master] || [regexp {^(DHL|DLL)} [$master getName]]} {
    return 0
  }
  return [expr {![dict exists $::clock_cells [$inst getName]]}]
}

proc swappable {inst} {
  if {$::attempt < 2 && [is_register [$inst getMaster]]} {
    return 0
  }
  return [expr {[changeable $inst] && [faster_master $inst] ne ""}]
}

proc slvt_count {} {
  set count 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  return [list $count $cells]
}

proc worst_hold {} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [sta::worst_slack_scene [sta::find_corner $corner] min]
  }
  return [expr {[tcl::mathfunc::min {*}$worst] * 1e12}]
}

proc worst_setup {} {
  return [expr {[sta::worst_slack_scene [sta::find_corner slow] max] * 1e12}]
}

# Hold slack at the start of every register input within 30 ps of the margin
set hold_start_slacks {}
foreach corner {slow fast} {
  foreach item [endpoints_under $corner min [expr {$hold_margin + 30.0}]] {
    lassign $item endpoint slack
    if {![dict exists $hold_start_slacks $endpoint] || $slack < [dict get $hold_start_slacks $endpoint]} {
      dict set hold_start_slacks $endpoint $slack
    }
  }
}

# Original master of each swapped cell, in the order of the swaps
set original {}
set stuck {}
set hold_start [worst_hold]
plan_record [format "plan: attempt %d, margin %.1f ps setup at slow, hold margin %.1f ps, hold at start %.1f ps" \
  $attempt $margin $hold_margin $hold_start]

# Swap along the worst path until every endpoint meets the margin or has nothing left to swap
for {set round 1} {$round <= 2000} {incr round} {
  set target ""
  foreach item [endpoints_under slow max $margin] {
    if {![dict exists $stuck [lindex $item 0]]} {
      set target $item
      break
    }
  }
  if {$target eq ""} break
  lassign $target endpoint slack start
  # Take the worst path with a cell left to swap, among the worst paths from ten start points
  # R cells first; L cells go to SL only where the path has no R cell left
  set chosen {}
  foreach path [endpoint_paths $endpoint 10 $margin] {
    set cells [lmap name [path_cell_names $path] {$block findInst $name}]
    set cells [lsearch -all -inline -not -exact $cells NULL]
    foreach flavour {R L} {
      foreach inst $cells {
        if {[swappable $inst] && [regexp "_$flavour\$" [[$inst getMaster] getName]]} {
          lappend chosen $inst
        }
      }
      if {[llength $chosen]} break
    }
    if {[llength $chosen]} {
      set start [path_start_name $path]
      break
    }
  }
  if {![llength $chosen]} {
    dict set stuck $endpoint $slack
    plan_record [format "plan: %s at %.1f ps has no cell left to swap" $endpoint $slack]
    continue
  }
  foreach inst $chosen {
    if {![dict exists $original [$inst getName]]} {
      dict set original [$inst getName] [[$inst getMaster] getName]
    }
    $inst swapMaster [faster_master $inst]
  }
  plan_record [format "plan: round %d, %s at %.1f ps from %s: %d cells to %s" $round $endpoint $slack $start \
    [llength $chosen] [dict get {R L L SL} $flavour]]
}

# A swap may speed up a short path too: report the hold slack after the swaps
set hold_swapped [worst_hold]
plan_record [format "plan: %d cells swapped, worst setup %.1f ps at slow, worst hold %.1f ps" \
  [dict size $original] [worst_setup] $hold_swapped]

# Does an endpoint that the swaps closed miss the margin again
# or does an endpoint that they could not close lose slack
proc endpoint_slack {endpoint} {
  return [get_property [find_timing_paths -path_delay max -corner [sta::find_corner slow] \
    -to [get_pins $endpoint]] slack]
}
proc misses_margin {} {
  if {![dict size $::stuck]} {
    return [expr {[worst_setup] < $::margin}]
  }
  foreach item [endpoints_under slow max $::margin] {
    lassign $item endpoint slack
    if {![dict exists $::stuck $endpoint] || $slack < [dict get $::stuck_swapped $endpoint] - 0.05} {
      return 1
    }
  }
  return 0
}

set stuck_swapped {}
foreach endpoint [dict keys $stuck] {
  dict set stuck_swapped $endpoint [endpoint_slack $endpoint]
}

# Undo each swap that the margins do not need, the SL ones first, then the L ones, latest first
# The cells on the worst paths to an endpoint left under the margin keep their swaps, so that no path to
# it is slower than the flow can make it: sign-off may rank those paths otherwise.
set kept {}
foreach endpoint [dict keys $stuck] {
  foreach path [endpoint_paths $endpoint 10 $margin] {
    foreach name [path_cell_names $path] {
      dict set kept $name 1
    }
  }
}
set undone 0
foreach flavour {SL L} {
  foreach name [lreverse [dict keys $original]] {
    if {[dict exists $kept $name]} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![string match "*_$flavour" [$master getName]]} continue
    set slower [$db findMaster [regsub {_(SL|L)$} [$master getName] [dict get {SL _L L _R} $flavour]]]
    if {[dict get $original $name] eq [$master getName]} continue
    $inst swapMaster $slower
    if {[misses_margin] || [worst_hold] < min($hold_margin, $hold_swapped)} {
      $inst swapMaster $master
    } else {
      incr undone
      if {[dict get $original $name] eq [$slower getName]} {
        dict unset original $name
      }
    }
  }
}
plan_record "plan: $undone swaps undone where the margins hold without them"

# Free sites beside each cell, from the placement of release 1.1
# A resize keeps the cell's lower left corner and grows it to the right over fill only. A cell with five
# or more signal pins keeps a free site of its own on each side, which no neighbour may take.
set padded {}
set text [open $pnr_dir/padded_cells.txt]
foreach name [split [read $text] "\n"] {
  if {$name ne ""} {
    dict set padded $name 1
  }
}
close $text
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_fill_master {master} {
  string match FILLER* [$master getName]
}

# Cells of each row, by their lower edge, as {x0 x1 inst}
set row_cells {}
foreach inst [$block getInsts] {
  if {[is_fill_master [$inst getMaster]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach row_y [dict keys $row_cells] {
  dict set row_cells $row_y [lsort -integer -index 0 [dict get $row_cells $row_y]]
}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [$box yMin] [$box xMax]
}

# May the cell grow to the new master in place
proc is_padded {master} {
  return [dict exists $::padded [$master getName]]
}

proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set row_y [$box yMin]
  set own [expr {[is_padded $master] ? $::site_width : 0}]

  # The sites to the right up to the next cell, less its own free site if it is padded
  set limit [dict get $::row_ends $row_y]
  set left_limit ""
  foreach item [dict get $::row_cells $row_y] {
    lassign $item cell_x0 cell_x1 other
    if {$other eq $inst} continue
    if {$cell_x1 <= $x0} {
      set left_limit [expr {$cell_x1 + ([is_padded [$other getMaster]] ? $::site_width : 0)}]
    }
    if {$cell_x0 >= [$box xMax]} {
      set limit [expr {$cell_x0 - ([is_padded [$other getMaster]] ? $::site_width : 0)}]
      break
    }
  }
  if {$x1 + $own > $limit} {
    return 0
  }

  # A padded master needs its own free site on the left too
  if {$own && $left_limit ne "" && $left_limit > $x0 - $own} {
    return 0
  }
  return 1
}

# Next larger drive of a cell's function and flavour, or nothing
proc larger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*?)(xp33|xp5|xp67|x1|x2|x3)(_ASAP7_75t_.*)$} $name -> stem drive tail]} {
    return ""
  }
  set next [dict get {xp33 xp5 xp5 x1 xp67 x1 x1 x2 x2 x3 x3 x4} $drive]
  set larger [$::db findMaster $stem$next$tail]
  if {$larger eq "NULL"} {
    return ""
  }
  return $larger
}

# Upsize the cells of the paths left, one at a time, keeping each that gains the endpoint slack
set resized {}
foreach endpoint [expr {$attempt >= 3 ? [lsort [dict keys $stuck]] : {}}] {
  set names {}
  foreach path [endpoint_paths $endpoint 10 $margin] {
    lappend names {*}[path_cell_names $path]
  }
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![changeable $inst] || [dict exists $resized $name]} continue
    set larger [larger_master $inst]
    if {$larger eq ""} continue
    if {![fits_in_place $inst $larger]} {
      plan_record "plan: $name [[$inst getMaster] getName] has no room for [$larger getName]"
      continue
    }
    set before [endpoint_slack $endpoint]
    set master [$inst getMaster]
    $inst swapMaster $larger
    set after [endpoint_slack $endpoint]
    if {$after > $before + 0.5 && ![misses_margin] && [worst_hold] >= min($hold_margin, $hold_swapped)} {
      dict set resized $name [list [$master getName] [$larger getName]]
      dict set stuck_swapped $endpoint $after
      plan_record [format "plan: %s %s to %s, %s from %.1f to %.1f ps" $name [$master getName] \
        [$larger getName] $endpoint $before $after]
    } else {
      $inst swapMaster $master
    }
  }
}
plan_record "plan: [dict size $resized] cells upsized"

proc find_iterm {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst pin
  return [[$::block findInst $inst] findITerm $pin]
}

# Give the path's next cell a copy of its driver of its own, and return the copy, or undo and return nothing
proc split_load {name driver sink} {
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [odb::dbNet_create $::block ${name}_out]
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  set old [$sink getNet]
  $old setDoNotTouch 0
  $sink disconnect
  $sink connect $net
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  return [list $copy $net $old]
}

proc undo_split {split sink} {
  lassign $split copy net old
  $sink disconnect
  $sink connect $old
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $net
}

# Split the load of a driver of many cells on the paths left, where upsizing found no room
# The copy drives the path's next cell alone and is placed later in free sites near the driver.
set splits {}
# Slack of the worst path through a pin to an endpoint
proc slack_through {pin endpoint} {
  return [get_property [find_timing_paths -path_delay max -corner [sta::find_corner slow] \
    -through [get_pins $pin] -to [get_pins $endpoint]] slack]
}

# The next driver of three or more loads on the worst paths to an endpoint, with the load that the path takes
proc next_split {endpoint tried} {
  foreach path [endpoint_paths $endpoint 10 $::margin] {
    set pins [path_pin_names $path]
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
      set sink_name [lindex $pins $index+1]
      set from [find_iterm [lindex $pins $index]]
      set to [find_iterm $sink_name]
      if {![$from isOutputSignal] || ![$to isInputSignal] || [dict exists $tried $sink_name]} continue
      set driver [$from getInst]
      if {![changeable $driver] || [is_register [$driver getMaster]]} continue
      set loads [lsearch -all -inline -not [lmap iterm [[$from getNet] getITerms] {$iterm isInputSignal}] 0]
      if {[llength $loads] >= 3} {
        return [list $driver $to $sink_name]
      }
    }
  }
  return ""
}

# Keep a split where the path through it gains and the endpoint loses nothing
foreach endpoint [expr {$attempt >= 4 ? [lsort [dict keys $stuck]] : {}}] {
  set tried {}
  for {set round 0} {$round < 8} {incr round} {
    set found [next_split $endpoint $tried]
    if {$found eq ""} break
    lassign $found driver sink sink_name
    dict set tried $sink_name 1
    set before [endpoint_slack $endpoint]
    set through [slack_through $sink_name $endpoint]
    set name split_[expr {[dict size $splits] + 1}]
    set split [split_load $name $driver $sink]
    set after [endpoint_slack $endpoint]
    set gain [expr {[slack_through $sink_name $endpoint] - $through}]
    if {$gain < 1.0 || $after < $before || [misses_margin] || [worst_hold] < min($hold_margin, $hold_swapped)} {
      undo_split $split $sink
      continue
    }
    dict set splits $name [list [[$driver getMaster] getName] split [$driver getName] $sink_name]
    dict set stuck_swapped $endpoint $after
    plan_record [format "plan: %s copies %s %s for %s, %.1f ps on its path, %s from %.1f to %.1f ps" $name \
      [$driver getName] [[$driver getMaster] getName] $sink_name $gain $endpoint $before $after]
  }
}
plan_record "plan: [dict size $splits] loads split"

# Buffer the register inputs whose hold the swaps took under the margin
# The buffer drives the register's own pin only, so no other load of the net sees it.
set hold_buffer_master BUFx2_ASAP7_75t_R
set eco_add {}
set hold_targets {}
foreach corner {slow fast} {
  foreach item [endpoints_under $corner min $hold_margin] {
    dict set hold_targets [lindex $item 0] 1
  }
}
set index 0
foreach endpoint [lsort [dict keys $hold_targets]] {
  set pin [get_pins $endpoint]
  set start_hold [dict get $hold_start_slacks $endpoint]
  set now [tcl::mathfunc::min {*}[lmap corner {slow fast} {get_property [find_timing_paths -path_delay min \
    -corner [sta::find_corner $corner] -to $pin] slack}]]
  if {$now >= $start_hold - 0.05} continue
  incr index
  lappend eco_add [list hold_$index $hold_buffer_master hold $endpoint]
  plan_record [format "plan: buffer hold_%d ahead of %s, hold %.1f ps (%.1f ps at the start)" $index $endpoint \
    $now $start_hold]
}

# The plan's figures
lassign [slvt_count] slvt cells
set slvt_pct [expr {100.0 * $slvt / $cells}]
set setup [worst_setup]
set hold [worst_hold]
plan_record [format "plan: %d cells swapped, SLVT %d of %d cells (%.2f%%), worst setup %.1f ps, worst hold %.1f ps" \
  [dict size $original] $slvt $cells $slvt_pct $setup $hold]
if {$slvt_pct > $slvt_bound} {
  error "plan: SLVT share $slvt_pct% is over the bound of $slvt_bound%"
}
# The endpoints that swaps cannot close, with their slack after the swaps and their worst path
if {[dict size $stuck]} {
  plan_record "plan: [dict size $stuck] endpoints have nothing left to swap"
  foreach endpoint [lsort [dict keys $stuck]] {
    plan_record [format "plan:   %s at %.1f ps (%.1f ps at the start)" $endpoint [endpoint_slack $endpoint] \
      [dict get $stuck $endpoint]]
  }
  with_output_to_variable paths {
    report_checks -path_delay max -corner slow -to [get_pins [dict keys $stuck]] -endpoint_path_count 1 \
      -group_path_count [dict size $stuck] -fields {fanout cap slew input_pins} -digits 1
  }
  set stream [open $pnr_dir/reports/plan_stuck_paths.rpt w]
  puts $stream $paths
  close $stream
}

# Write the plan: each swapped cell with its start and planned master
set stream [open $plan_path.new w]
puts $stream "# Plan of the grade's timing ECO, written by eco/g1500/plan.tcl; do not edit"
puts $stream "# Each entry: instance, master in release 1.1, planned master"
puts $stream "set eco_swap {"
foreach name [lsort [dict keys $original]] {
  set planned [[[$block findInst $name] getMaster] getName]
  if {[dict exists $resized $name]} {
    set planned [lindex [dict get $resized $name] 0]
  }
  puts $stream "  [list [list $name [dict get $original $name] $planned]]"
}
puts $stream "}"
puts $stream "# Each entry: instance, master in release 1.1, larger master"
puts $stream "set eco_resize {"
foreach name [lsort [dict keys $resized]] {
  puts $stream "  [list [list $name {*}[dict get $resized $name]]]"
}
puts $stream "}"
puts $stream "# Each entry: added cell, master, and either hold and the register input that it drives, or split,"
puts $stream "# the driver that it copies and the input that it drives in place of the driver"
puts $stream "set eco_add {"
foreach item $eco_add {
  puts $stream "  [list $item]"
}
dict for {name split} $splits {
  puts $stream "  [list [list $name {*}$split]]"
}
puts $stream "}"
puts $stream "# Endpoints that the plan leaves under the setup margin"
puts $stream "set eco_stuck [list [lsort [dict keys $stuck]]]"
close $stream
file rename -force $plan_path.new $plan_path
plan_record "plan: wrote $plan_path"
close $record
