--- a/constraints/foraker_ela.sdc
+++ b/constraints/foraker_ela.sdc
@@ -38,7 +38,20 @@
 
 # Hold scan_en for the mode
-# Scan shift holds scan_en high and functional mode holds it low, so each mode times only its own path through
-# the scan muxes and clock gate test enables.
-set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
+# Functional mode holds scan_en low, so it times only the functional path through the scan muxes and clock
+# gate test enables. Scan shift holds only the scan flops' SE pins high, which selects SI. The clock gates'
+# test enables stay free, because OpenSTA passes no clock edge through a gate whose SE is held high, and the
+# registers behind it would then have no clock and their scan links no check. Before scan insertion the
+# netlist has no scan flops, and the shift selection is empty.
+if {$mode eq "func"} {
+    # Deselect the scan inputs and the gates' test enables
+    set_case_analysis 0 [get_ports scan_en]
+} else {
+    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
+    set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
+    if {[llength $scan_enables]} {
+        # Select the scan inputs
+        set_case_analysis 1 $scan_enables
+    }
+}
 
 # Drive and load every port
@@ -86,4 +99,12 @@
 set_output_delay {*}$ring_reference -max [expr {$scan_share * $ring_period}] $ring_scan_out
 set_output_delay {*}$ring_reference -min 0.0 $ring_scan_out
+
+# Scan enable in scan shift
+# The clock gates' SE pins, which shift leaves free, check scan_en against clk_la, the clock of every gate.
+# It takes the scan ports' share of the period, because the tester drives it together with scan_in.
+if {$mode eq "shift"} {
+    set_input_delay {*}$la_reference -max [expr {$scan_share * $la_period}] [get_ports scan_en]
+    set_input_delay {*}$la_reference -min 0.0 [get_ports scan_en]
+}
 
 # Bound for every asynchronous path, one clk_la cycle of the functional mode
