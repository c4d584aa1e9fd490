# Scan flop swap

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Collect synchronizer instance names from the RTL
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
if {[info exists ::env(SCAN_RTL_DIR)]} {
  set rtl_dir $::env(SCAN_RTL_DIR)
}
set sync_instances {}
foreach file [glob -nocomplain -directory $rtl_dir *.sv] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set instance_re {^\s*(?:ela_sync|ela_reset_sync)\M\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
  foreach {match name} [regexp -all -inline -lineanchor $instance_re $text] {
    lappend sync_instances $name
  }
}
set sync_instances [lsort -unique $sync_instances]
if {[llength $sync_instances] == 0} {
  error "scan_swap: no ela_sync or ela_reset_sync instance found in $rtl_dir"
}
set sync_pattern "(^|\[./\])([join $sync_instances |])(\\\[\[0-9\]+\\\])?\[./\]"
puts "scan_swap: synchronizer instances in the RTL: [join $sync_instances {, }]"

# Find flops and their clocks
set asynchronous_ports {chan_out_ack* chan_in_req* rst_la_n rst_ring_n}
set flop_clock [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  lappend flops $inst
  set clock_pin [scan_input_iterm $inst {CLK}]
  dict set flop_clock $inst [lindex [scan_clock_root $clock_pin] 0]
}

# Mark synchronizer stages by name
set skip [dict create]
set named 0
foreach inst $flops {
  if {[regexp $sync_pattern [string map {\\ {}} [$inst getName]]]} {
    dict set skip $inst name
    incr named
  }
}

# Mark first stages fed from an asynchronous port or another clock
set first_stages {}
foreach inst $flops {
  set data_pin [scan_input_iterm $inst {D}]
  if {$data_pin eq ""} {
    continue
  }
  lassign [scan_data_source $data_pin] kind source
  set crossing 0
  if {$kind eq "port"} {
    foreach pattern $asynchronous_ports {
      if {[string match $pattern [$source getName]]} {
        set crossing 1
      }
    }
  } elseif {$kind eq "cell" && [dict exists $flop_clock $source]} {
    if {[dict get $flop_clock $source] ne [dict get $flop_clock $inst]} {
      set crossing 1
    }
  }
  if {$crossing} {
    lappend first_stages $inst
  }
}

# Mark second stages fed from a first stage
set second_stages {}
foreach inst $flops {
  set data_pin [scan_input_iterm $inst {D}]
  if {$data_pin eq ""} {
    continue
  }
  lassign [scan_data_source $data_pin] kind source
  if {$kind eq "cell" && $source in $first_stages} {
    lappend second_stages $inst
  }
}
set structural 0
set unnamed {}
foreach inst [concat $first_stages $second_stages] {
  incr structural
  if {![dict exists $skip $inst]} {
    dict set skip $inst structure
    lappend unnamed [$inst getName]
  }
}
puts "scan_swap: $named flops inside synchronizer instances, $structural synchronizer stages by structure"
if {[llength $unnamed] > 0} {
  puts "scan_swap: [llength $unnamed] stages outside the named instances stay unscanned, such as [lindex $unnamed 0]"
}

# Tie points for the scan pins
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Swap the flops
set swapped [dict create]
set unswappable {}
foreach inst $flops {
  if {[dict exists $skip $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    if {![string match SDF* $master]} {
      lappend unswappable "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    set scan_master [$db findMaster "SDF${edge}x1_ASAP7_75t_$flavor"]
  }
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "scan_swap: no scan flop for $master in the loaded libraries"
  }

  # Replace the cell in place, since swapMaster refuses masters with more pins
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }

  # Hold the shift path on the flop's own output until stitching
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable_net
  dict incr swapped "$master -> [$scan_master getName]"
}

# Report the swap
set total 0
dict for {pair count} $swapped {
  puts [format "scan_swap: %6d  %s" $count $pair]
  incr total $count
}
set left [expr {[dict size $skip]}]
puts "scan_swap: $total flops swapped, $left synchronizer flops left unscanned"
if {[llength $unswappable] > 0} {
  error "scan_swap: [llength $unswappable] flops have no scan equivalent, such as [lindex $unswappable 0]"
}
