# Resolution time of the two-flop synchronizers

# First and second stage of each kind
set synchronizer_kinds {
  chan_in_req    {g_chan_in*u_req_sync.sync_meta*}    {g_chan_in*u_req_sync.sync_out*}
  chan_out_ack   {g_chan_out*u_ack_sync.sync_meta*}   {g_chan_out*u_ack_sync.sync_out*}
  cmd_wptr_la    {*u_cmd_wptr_sync.sync_meta*}        {*u_cmd_wptr_sync.sync_out*}
  resp_rptr_la   {*u_resp_rptr_sync.sync_meta*}       {*u_resp_rptr_sync.sync_out*}
  rst_la         {u_rst_la.sync_stage?0?*}            {u_rst_la.sync_stage?1?*}
  rst_ring_in_la {u_rst_ring_in_la.sync_stage?0?*}    {u_rst_ring_in_la.sync_stage?1?*}
  pointer_clear  {*u_pointer_clear.sync_stage?0?*}    {*u_pointer_clear.sync_stage?1?*}
  cmd_rptr_ring  {*u_cmd_rptr_sync.sync_meta*}        {*u_cmd_rptr_sync.sync_out*}
  resp_wptr_ring {*u_resp_wptr_sync.sync_meta*}       {*u_resp_wptr_sync.sync_out*}
  rst_ring       {u_rst_ring.sync_stage?0?*}          {u_rst_ring.sync_stage?1?*}
  rst_la_in_ring {u_rst_la_in_ring.sync_stage?0?*}    {u_rst_la_in_ring.sync_stage?1?*}
}

# Write the worst setup slack from the first stage to the second at SS, and the resolution time
# The setup uncertainty is margin, not delay, so the time left to settle is the slack plus the uncertainty.
proc write_synchronizers {path uncertainty} {
  set stream [open $path w]
  puts $stream "# kind stages worst_slack_ps resolution_ps"
  foreach {kind first second} $::synchronizer_kinds {
    set from [lsearch -all -inline -regexp [lmap cell [get_cells -quiet $first] {
      expr {[string match DFF* [get_property $cell ref_name]] ? $cell : ""}}] {.}]
    set to [get_cells -quiet $second]
    if {![llength $from] || ![llength $to]} {
      close $stream
      error "synchronizers: no stages of $kind"
    }
    set paths [find_timing_paths -path_delay max -corner [sta::find_corner slow] -from $from -to $to \
      -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $paths 0] slack]
    puts $stream [format "%s %d %.1f %.1f" $kind [llength $paths] $slack [expr {$slack + $uncertainty}]]
  }
  close $stream
}
