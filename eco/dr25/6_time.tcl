# Timing of the edited block

source eco/eco_common.tcl
source eco/dr25/common.tcl
source eco/g1500/timing.tcl
source flow/report_timing.tcl
open_eco_step 5_extract
read_spef -corner slow $pnr_dir/5_extract_slow.spef
read_spef -corner fast $pnr_dir/5_extract_fast.spef
read_constraints

# Count the endpoints under 10 ps at each corner, by family
set totals [write_endpoints $pnr_dir/reports/6_time_endpoints.txt $::MODE 10.0]
foreach total $totals {
  lassign $total mode corner check wns count tns
  eco_record [format "timing %s %s %s: worst %.1f ps, %d endpoints under 0, total %.1f ps" $mode $corner $check \
    $wns $count $tns]
}

# Group the endpoints that miss setup at the slow corner by register array
set counts {}
set worst {}
foreach item [endpoints_under slow max 0.0] {
  lassign $item endpoint slack
  regsub -all {\[[0-9]+\]} [lindex [split $endpoint $] 0] {[*]} stem
  dict incr counts $stem
  if {![dict exists $worst $stem]} {
    dict set worst $stem $slack
  }
}
dict for {stem count} $counts {
  eco_record [format "setup misses at slow: %d endpoints of %s, the worst at %.1f ps" $count $stem \
    [dict get $worst $stem]]
}

# Read hold at both corners on the scan links and register inputs of the changed nets
set links {}
foreach net [eco_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend links [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set under {}
set untimed {}
foreach pin [lsort -unique $links] {
  set holds {}
  foreach corner {slow fast} {
    set path [find_timing_paths -path_delay min -corner [sta::find_corner $corner] -to [get_pins $pin]]
    if {[llength $path]} {
      lappend holds [get_property $path slack]
    }
  }
  if {![llength $holds]} {
    lappend untimed $pin
    continue
  }
  set hold [tcl::mathfunc::min {*}$holds]
  if {$hold < 10.0} {
    lappend under [list $pin $hold]
  }
}
if {[llength $untimed]} {
  eco_record "hold: no path reaches [llength $untimed] register inputs on changed nets: $untimed"
}
eco_record [format "hold: %d register inputs on changed nets, %d under 10 ps" [llength [lsort -unique $links]] \
  [llength $under]]
set stream [open $pnr_dir/reports/6_time_hold_links.txt w]
foreach item $under {
  eco_record [format "hold under 10 ps: %s at %.1f ps" {*}$item]
  puts $stream [lindex $item 0]
}
close $stream

# Report the clock arrivals with the added sinks
report_clock_arrivals 6_time
report_stage_timing 6_time

# Run the release flow's structural checks on the edited block
set check_stage 6_time
source flow/final_checks.tcl
foreach line $check_text {
  if {[lindex $line 1] != 0} {
    error "eco: check [lindex $line 0] counts [lindex $line 1]"
  }
}

# Write the database that the repair pass starts from
save_step 6_time
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
eco_record "wrote final.odb, final.def and final.v"
