# Block figures at one corner and mode

set platform $::env(PLATFORM_DIR)
set corner $::env(FIGURE_CORNER)
set mode $::env(MODE)
set out_dir $::env(FIGURE_DIR)
set design foraker_ela
set code [dict get {slow SS fast FF} $corner]
set session ${mode}_$corner
set figures {}

proc figure {name value} {
  lappend ::figures "$name $value"
  puts "block_figures: $::session $name $value"
}

proc progress {text} {
  puts "block_figures: $::session [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read the cell and macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Read Liberty of this corner alone
set lib $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib/fakeram_256x128.lib

# Read the routed block
read_def $::env(FIGURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
progress "read $::env(FIGURE_DEF)"

# Return the area of a polygon clipped to a rectangle
proc clipped_area {points x1 y1 x2 y2} {
  foreach {axis bound keep} [list 0 $x1 above 0 $x2 below 1 $y1 above 1 $y2 below] {
    set clipped {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
      set here [lindex $points $i]
      set next [lindex $points [expr {($i + 1) % $count}]]
      set here_in [expr {$keep eq "above" ? [lindex $here $axis] >= $bound : [lindex $here $axis] <= $bound}]
      set next_in [expr {$keep eq "above" ? [lindex $next $axis] >= $bound : [lindex $next $axis] <= $bound}]
      if {$here_in} {
        lappend clipped $here
      }
      if {$here_in != $next_in} {
        set other [expr {1 - $axis}]
        set share [expr {double($bound - [lindex $here $axis]) / ([lindex $next $axis] - [lindex $here $axis])}]
        set crossing [expr {[lindex $here $other] + $share * ([lindex $next $other] - [lindex $here $other])}]
        lappend clipped [expr {$axis == 0 ? [list $bound $crossing] : [list $crossing $bound]}]
      }
    }
    set points $clipped
  }
  set total 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    set total [expr {$total + double($ax) * $by - double($bx) * $ay}]
  }
  return [expr {abs($total) / 2.0}]
}

# Measure the core of the L
# The core area reads as the bounding box of the rows, so the die's outline is clipped to it.
set die_points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon_points size]} {incr i} {
  set point [$polygon_points get $i]
  lappend die_points [list [$point getX] [$point getY]]
}
set core [$block getCoreArea]
set core_area [expr {[clipped_area $die_points [$core xMin] [$core yMin] [$core xMax] [$core yMax]] / double($dbu * $dbu)}]

# Measure the outline one step smaller and one larger
# The L's height moves by eight rows and its width by twice that. A rectangle keeps its height and moves its
# width by FIGURE_WIDTH_STEP. The die's corners scale with the box, and the rows keep their margins from
# the die.
if {[info exists ::env(FIGURE_WIDTH_STEP)] && $::env(FIGURE_WIDTH_STEP) ne ""} {
  set width_step [expr {round($::env(FIGURE_WIDTH_STEP) * $dbu)}]
  set height_step 0
} else {
  set height_step [expr {round(2.16 * $dbu)}]
  set width_step [expr {2 * $height_step}]
}
set die_box [$block getDieArea]
set x0 [$die_box xMin]
set y0 [$die_box yMin]
set width [expr {[$die_box xMax] - $x0}]
set height [expr {[$die_box yMax] - $y0}]
foreach {label steps} {smaller -1 larger 1} {
  set new_width [expr {$width + $steps * $width_step}]
  set new_height [expr {$height + $steps * $height_step}]
  set scaled {}
  foreach point $die_points {
    lassign $point x y
    lappend scaled [list [expr {$x0 + double($x - $x0) * $new_width / $width}] \
                        [expr {$y0 + double($y - $y0) * $new_height / $height}]]
  }
  set area [clipped_area $scaled [$core xMin] [$core yMin] \
                [expr {[$core xMax] + $new_width - $width}] [expr {[$core yMax] + $new_height - $height}]]
  set step_core_area($label) [expr {$area / double($dbu * $dbu)}]
}

# Sum the cell and macro areas and count the threshold flavours
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}
if {$cells == 0 || $core_area <= 0} {
  error "block_figures: no standard cells or no core area in $::env(FIGURE_DEF)"
}
figure outline_width_um [format %.2f [expr {double($width) / $dbu}]]
figure outline_height_um [format %.2f [expr {double($height) / $dbu}]]
figure core_area_um2 [format %.1f $core_area]
figure core_area_smaller_um2 [format %.1f $step_core_area(smaller)]
figure core_area_larger_um2 [format %.1f $step_core_area(larger)]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure cells $cells
figure slvt_cells $slvt_cells
figure slvt_pct [format %.2f [expr {100.0 * $slvt_cells / $cells}]]

# Extract this corner's parasitics
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out_dir/${design}_$session.spef
write_spef $spef
progress "extracted $spef"

# Count the pins that the extraction attached to each net
# A routed wire that misses a pin, as after a cell is resized or moved in the DEF, cannot be ordered from
# its driver. The extraction then writes that net with an empty *CONN section, which the SPEF reader
# rejects as a syntax error.
set spef_names {}
set spef_index {}
set spef_pins {}
set section ""
set spef_file [open $spef]
while {[gets $spef_file line] >= 0} {
  if {[string index $line 0] ne "*"} continue
  set fields [split $line " "]
  set keyword [lindex $fields 0]
  switch -exact -- $keyword {
    *NAME_MAP {
      set section map
    }
    *D_NET {
      set index [lindex $fields 1]
      set name [expr {[dict exists $spef_names $index] ? [dict get $spef_names $index] : $index}]
      set name [string map {\\ {}} $name]
      dict set spef_index $name $index
      dict set spef_pins $name 0
      set section ""
    }
    *CONN {
      set section conn
    }
    *I - *P {
      if {$section eq "conn"} {
        dict incr spef_pins $name
      }
    }
    default {
      if {$section eq "map" && [llength $fields] == 2} {
        dict set spef_names $keyword [lindex $fields 1]
      } else {
        set section ""
      }
    }
  }
}
close $spef_file

# Find the nets that the extraction left short of a pin
set incomplete {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  set name [string map {\\ {}} [$net getName]]
  set attached [expr {[dict exists $spef_pins $name] ? [dict get $spef_pins $name] : 0}]
  if {$attached < $pins} {
    lappend incomplete [list $name $attached $pins]
  }
}
figure estimated_nets_${session} [llength $incomplete]
foreach entry [lrange $incomplete 0 9] {
  lassign $entry name attached pins
  puts "block_figures: $session $name has $attached of its $pins pins in the extraction"
}

# Drop the incomplete nets from a copy of the SPEF
if {[llength $incomplete]} {
  set dropped {}
  foreach entry $incomplete {
    set name [lindex $entry 0]
    if {[dict exists $spef_index $name]} {
      dict set dropped [dict get $spef_index $name] 1
    }
  }
  set timed_spef $out_dir/${design}_${session}_timed.spef
  set spef_file [open $spef]
  set timed_file [open $timed_spef w]
  set keep 1
  while {[gets $spef_file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [expr {![dict exists $dropped [lindex [split $line " "] 1]]}]
    }
    if {$keep} {
      puts $timed_file $line
    } elseif {$line eq "*END"} {
      set keep 1
    }
  }
  close $spef_file
  close $timed_file
  set spef $timed_spef
  progress "wrote $spef without [llength $incomplete] incomplete nets"
}
read_spef $spef

# Record the clock-path slew limits as the constraints set them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex $args end-1]
    set clocks [expr {[catch { lmap object $objects { get_name $object } } names] ? "*" : $names}]
    lappend ::clock_slew_limits [list $value $clocks]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the constraints behind the built tree
# The port loads that the constraints set are timed only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FIGURE_SDC)
set_propagated_clock [all_clocks]

# Time the incomplete nets from placement estimates
# The estimate covers every net and needs the clocks to pick the clock wire model. Reading the SPEF again
# restores the extracted parasitics of all other nets, and the timer keeps the estimate where the SPEF
# has no net.
if {[llength $incomplete]} {
  estimate_parasitics -placement
  progress "estimated [llength $incomplete] nets from placement"
}
read_spef $spef
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
progress "read the $mode constraints"

# Lift the scan enable's case analysis in shift
# The timer passes no edge through a clock gate whose test enable is held at 1, which leaves the gated
# registers without a clock. The tree holds no mux, so its delays do not depend on scan_en.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Walk a clock's network from its port
# Returns {tree pins} {sink pins with their inversion count} {other loads}.
proc clock_network {port} {
  set tree {}
  set sinks {}
  set others {}
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set pending [list [list [get_nets [$root getName]] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set port_name [get_property $pin lib_pin_name]
      set through 0
      set flip 0
      if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        set through 1
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set through 1
        set flip 1
      } elseif {[string match ICG* $master] && $port_name eq "CLK"} {
        set through 1
      }
      if {$through} {
        lappend tree $pin
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree $output
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} {
            lappend pending [list $next [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] || $master eq "fakeram_256x128"} {
        lappend sinks [list $pin $inverted $master]
      } else {
        lappend others $pin
      }
    }
  }
  return [list $tree $sinks $others]
}

# Take each sink's late arrival at its active edge
# Returns {latencies by pin} {untimed pins}. The late arrival carries the constraints' 5% derate, so the
# figures err on the safe side.
proc sink_latencies {clock_name sinks} {
  set fall_time [sta::time_sta_ui [[sta::find_clock $clock_name] time fall]]
  set latencies {}
  set untimed {}
  foreach sink $sinks {
    lassign $sink pin inverted master
    set pin_edge [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]
    set source_edge [expr {($pin_edge eq "rise") != $inverted ? "rise" : "fall"}]
    set arrival [get_property $pin arrival_max_$pin_edge]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set latency [expr {$arrival - ($source_edge eq "fall" ? $fall_time : 0.0)}]
    dict set latencies [get_full_name $pin] $latency
  }
  return [list $latencies $untimed]
}

# Find the clk_la sinks: register clock pins and the SRAM clock pins
lassign [clock_network clk_la] tree sinks others
figure clk_la_other_loads_${session} [llength $others]
foreach pin $others {
  puts "block_figures: $session clk_la reaches [get_full_name $pin], which is neither a tree cell nor a sink"
}
lassign [sink_latencies clk_la $sinks] latencies untimed
if {![dict size $latencies]} {
  error "block_figures: no timed clk_la sink in $session"
}
set values [dict values $latencies]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set macro_sinks [llength [lsearch -all -index 2 $sinks fakeram_256x128]]
figure clk_la_sinks_${session} [llength $sinks]
figure clk_la_macro_sinks_${session} $macro_sinks
figure clk_la_untimed_sinks_${session} [llength $untimed]
figure clk_la_latency_min_${session}_ps [format %.1f $earliest]
figure clk_la_insertion_${session}_ps [format %.1f $latest]
figure clk_la_skew_${session}_ps [format %.1f [expr {$latest - $earliest}]]
foreach pin [lrange $untimed 0 9] {
  puts "block_figures: $session no clock arrival at $pin"
}

# Name the extreme sinks
set ranked [lsort -real -stride 2 -index 1 $latencies]
puts "block_figures: $session earliest sinks [lrange $ranked 0 5]"
puts "block_figures: $session latest sinks [lrange $ranked end-5 end]"

# Find the port registers: those fed from obs* and those driving chan_out_req*
set port_cells {}
foreach pin [get_fanout -from [get_ports obs*] -endpoints_only -trace_arcs all] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] input
}
foreach pin [get_fanin -to [get_ports chan_out_req*] -startpoints_only] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] output
}

# List the port registers' arrivals and their spread
set port_list [open $out_dir/port_registers_$session.txt w]
set port_times {}
dict for {pin latency} $latencies {
  set cell [string range $pin 0 [string last / $pin]-1]
  if {[dict exists $port_cells $cell]} {
    lappend port_times $latency
    puts $port_list [format "%-70s %-6s %.1f" $pin [dict get $port_cells $cell] $latency]
  }
}
close $port_list
if {![llength $port_times]} {
  error "block_figures: no port register found in $session"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
set port_off 0.0
foreach time $port_times {
  set port_off [expr {max($port_off, abs($time - $port_mean))}]
}
figure port_registers_${session} [llength $port_times]
figure port_arrival_mean_${session}_ps [format %.1f $port_mean]
figure port_arrival_min_${session}_ps [format %.1f [tcl::mathfunc::min {*}$port_times]]
figure port_arrival_max_${session}_ps [format %.1f [tcl::mathfunc::max {*}$port_times]]
figure port_arrival_spread_${session}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]]
figure port_arrival_off_mean_${session}_ps [format %.1f $port_off]

# Read the slew at every pin of each clock's tree
foreach clock_name {clk_la clk_ring} {
  lassign [clock_network $clock_name] tree sinks others
  set worst 0.0
  set worst_pin ""
  set limit ""
  foreach entry $clock_slew_limits {
    lassign $entry value clocks
    if {$clocks eq "*" || $clock_name in $clocks} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  set over 0
  foreach pin [concat $tree [lmap sink $sinks { lindex $sink 0 }]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      puts "block_figures: $session slew [format %.1f $slew] ps at [get_full_name $pin] is over $limit ps"
    }
  }
  figure ${clock_name}_tree_pins_${session} [expr {[llength $tree] + [llength $sinks]}]
  figure ${clock_name}_slew_max_${session}_ps [format %.1f $worst]
  figure ${clock_name}_slew_limit_${session}_ps [expr {$limit eq "" ? "none" : $limit}]
  figure ${clock_name}_slew_over_${session} $over
  puts "block_figures: $session worst $clock_name slew at $worst_pin"
}

# Measure the clk_ring tree in the same way, for the record
lassign [clock_network clk_ring] tree sinks others
lassign [sink_latencies clk_ring $sinks] latencies untimed
figure clk_ring_sinks_${session} [llength $sinks]
figure clk_ring_untimed_sinks_${session} [llength $untimed]
if {[dict size $latencies]} {
  set values [dict values $latencies]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  figure clk_ring_latency_min_${session}_ps [format %.1f $earliest]
  figure clk_ring_insertion_${session}_ps [format %.1f $latest]
  figure clk_ring_skew_${session}_ps [format %.1f [expr {$latest - $earliest}]]
  set ranked [lsort -real -stride 2 -index 1 $latencies]
  puts "block_figures: $session earliest clk_ring sinks [lrange $ranked 0 5]"
  puts "block_figures: $session latest clk_ring sinks [lrange $ranked end-5 end]"
} else {
  foreach name {latency_min insertion skew} {
    figure clk_ring_${name}_${session}_ps none
  }
}
foreach pin [lrange $untimed 0 9] {
  puts "block_figures: $session no clock arrival at $pin"
}

# Write the figures
set text [open $out_dir/figures_$session.txt w]
puts $text [join $figures "\n"]
close $text
progress "wrote figures_$session.txt"
