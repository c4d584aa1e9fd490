# Timing and size reports

proc report_stage_timing {stage} {
  set folder $::pnr_dir/reports
  file mkdir $folder
  set block [ord::get_db_block]

  # Count cells, area and threshold flavours
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Read the worst slacks over both corners, setup from the slow one and hold from either
  set setup_wns [lindex [with_output_to_variable text {report_worst_slack -max -digits 1}; set text] end]
  set setup_tns [lindex [with_output_to_variable text {report_tns -max -digits 1}; set text] end]
  set hold_wns [lindex [with_output_to_variable text {report_worst_slack -min -digits 1}; set text] end]
  set summary [format "%s cells %d area_um2 %.0f slvt_pct %.1f setup_wns_ps %s setup_tns_ps %s hold_wns_ps %s" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] $setup_wns $setup_tns $hold_wns]
  log_step $summary
  set text [open $folder/${stage}_summary.txt w]
  puts $text $summary
  close $text

  # Write the worst paths
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {fanout cap slew input_pins} -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set text [open $folder/${stage}_paths.rpt w]
  puts $text $paths
  close $text
}
