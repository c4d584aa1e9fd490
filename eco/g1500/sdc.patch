--- a/constraints/foraker_ela.sdc
+++ b/constraints/foraker_ela.sdc
@@ -12,7 +12,7 @@
 }
 
 # Periods in ps
-set la_period [expr {$mode eq "func" ? 740.7 : 10000.0}]
+set la_period [expr {$mode eq "func" ? 666.6 : 10000.0}]
 set ring_period 10000.0
 
 # Create the clocks
@@ -87,7 +87,7 @@
 set_output_delay {*}$ring_reference -min 0.0 $ring_scan_out
 
 # Bound for every asynchronous path, one clk_la cycle of the functional mode
-set async_bound 740.7
+set async_bound 666.6
 
 # Asynchronous ports
 set async_inputs [get_ports {chan_out_ack* chan_in_req* rst_la_n rst_ring_n}]
