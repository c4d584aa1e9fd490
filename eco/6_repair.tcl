# Timing of the changed cone, and repair inside it

source eco/eco_common.tcl
source flow/report_timing.tcl
open_eco_step 5_extract
read_spef -corner slow $pnr_dir/5_extract_slow.spef
read_spef -corner fast $pnr_dir/5_extract_fast.spef
read_constraints

# Read the slack of each pin of the cone, worst over both corners, in the constraints' ps
set hold_margin 10.0
proc cone_pins {} {
  set pins {}
  foreach item $::eco_reconnect {
    lappend pins [get_pins -of_objects [get_cells [lindex $item 0]] -filter "name == [lindex $item 1]"]
  }
  return $pins
}
proc cone_slacks {} {
  set slacks {}
  foreach pin [cone_pins] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend slacks [list [get_full_name $pin] $setup $hold]
  }
  return $slacks
}

# Find the cone endpoints that miss setup, or hold by less than the margin
proc cone_misses {} {
  set misses {}
  foreach slack [cone_slacks] {
    lassign $slack pin setup hold
    eco_record [format "cone endpoint %s: setup %.1f ps, hold %.1f ps" $pin $setup $hold]
    if {$setup < 0 || $hold < $::hold_margin} {
      lappend misses $slack
    }
  }
  return $misses
}

# Swap the added cells on a missing setup path to a faster flavour of the same outline and pins
# Only cells of the cone change, and the flavours share their layout, so no wire moves.
set misses [cone_misses]
set swaps 0
foreach miss $misses {
  lassign $miss pin setup hold
  if {$setup >= 0} continue
  foreach inst [eco_cells] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} continue
    set faster [[ord::get_db] findMaster $stem[dict get {R L L SL} $flavour]]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr swaps
    eco_record "swapped [$inst getName] to [$faster getName] for setup"
  }
}
if {$swaps} {
  set misses [cone_misses]
}
if {[llength $misses]} {
  error "eco: the cone still misses timing after $swaps swaps: $misses"
}
eco_record "repair: $swaps cells of the cone swapped, every cone endpoint meets setup and keeps $hold_margin ps of hold"

# Compare the whole block's slacks, which the new loads on old nets could change
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [expr {[sta::worst_slack_scene [sta::find_corner $corner] $side] * 1e12}]
    eco_record [format "block worst %s slack at %s: %.1f ps" [dict get {max setup min hold} $side] $corner $slack]
    if {$slack < 0} {
      error "eco: the block misses [dict get {max setup min hold} $side] at $corner by [expr {-$slack}] ps"
    }
  }
}
report_stage_timing 6_repair

# Run the release flow's structural checks on the edited block
set check_stage 6_repair
source flow/final_checks.tcl
foreach line $check_text {
  if {[lindex $line 1] != 0} {
    error "eco: check [lindex $line 0] counts [lindex $line 1]"
  }
}

# Write the hand-off files of the ECO
save_step 6_repair
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
eco_record "wrote final.odb, final.def and final.v"
