# Timing of the block with the compare trees

source eco/eco_common.tcl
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

# Read each flag's setup slack and its place among the 100 worst endpoints, and write their paths
set worst [endpoints_under slow max 1000.0]
set ranked [lmap item [lrange $worst 0 99] {lindex $item 0}]
set flags_listed 0
foreach entry $eco_flags {
  lassign $entry index register d_net
  set pin "$register/D"
  set slack [get_property [find_timing_paths -path_delay max -corner [sta::find_corner slow] -to [get_pins $pin]] \
    slack]
  set rank [lsearch -exact $ranked $pin]
  if {$rank >= 0} {
    incr flags_listed
  }
  eco_record [format "flag %d: setup %.1f ps at slow, %s" $index $slack \
    [expr {$rank < 0 ? "not among the 100 worst endpoints" : "rank [expr {$rank + 1}] of the worst endpoints"}]]
}
with_output_to_variable flag_paths {
  report_checks -path_delay max -corner slow -to [get_pins [lmap entry $eco_flags {string cat [lindex $entry 1] /D}]] \
    -group_path_count [llength $eco_flags] -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1
}
set stream [open $pnr_dir/reports/6_time_flag_paths.rpt w]
puts $stream $flag_paths
close $stream
set hundredth [lindex $worst 99 1]
eco_record [format "the 100th worst endpoint has %.1f ps; %d flags among the 100 worst" $hundredth $flags_listed]

# Read hold at both corners on the scan links and register inputs of the changed nets
set links {}
foreach net [eco_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]]} {
      lappend links [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set under {}
foreach pin $links {
  set hold [tcl::mathfunc::min {*}[lmap corner {slow fast} {get_property [find_timing_paths -path_delay min \
    -corner [sta::find_corner $corner] -to [get_pins $pin]] slack}]]
  if {$hold < 10.0} {
    lappend under [list $pin $hold]
  }
}
eco_record [format "hold: %d register inputs on changed nets, %d under 10 ps" [llength $links] [llength $under]]
foreach item $under {
  eco_record [format "hold under 10 ps: %s at %.1f ps" {*}$item]
}
set stream [open $pnr_dir/reports/6_time_hold_links.txt w]
foreach item $under {
  puts $stream [lindex $item 0]
}
close $stream
report_stage_timing 6_time

# Run the release flow's structural checks on the edited block
set check_stage 6_time
source flow/final_checks.tcl
foreach line $check_text {
  if {[lindex $line 1] != 0} {
    error "eco: check [lindex $line 0] counts [lindex $line 1]"
  }
}

# Write the database that the swap step starts from
save_step 6_time
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
eco_record "wrote final.odb, final.def and final.v"
