--- a/tb/ela_tb_runs.svh
+++ b/tb/ela_tb_runs.svh
@@ -1389,6 +1389,7 @@
     logic [15:0] value, st, care, got, status, errors;
     bit whole;
     int slots;
+    int unmapped;
 
     pkt = x.pkt;
     if (pkt.outcome != FULL || pkt.out_words.size() != x.sent) begin
@@ -1403,9 +1404,11 @@
 
     // Check every slot. A slot of a cut packet may also keep the word sent in it.
     errors = ST_DONE;
+    unmapped = -1;
     for (int i = 0; i < slots; i++) begin
       check.mirror_read(x.address + 16'(i), value, st, care);
       errors |= st;
+      if (st[1] && unmapped < 0) unmapped = i;
       got = pkt.out_words[2 + i];
       period_slots++;
       if (((got ^ value) & care) == 0) continue;
@@ -1423,6 +1426,11 @@
         (status[3] && ((status[1] && !errors[1]) || (status[2] && !errors[2]))))
       ring_fail(x.id, "read status", x.period, x.label, $sformatf("%s: status %h, expected %h without bit 3, or bit 3 with no more than %h",
                 x.name, status, errors, errors | ST_NOT_READY));
+
+    // DR-29: bit 1 names a word outside the map whether or not its reply met the slot
+    if (errors[1] && !status[1])
+      ring_fail("DR-29", "read status", x.period, x.label, $sformatf("%s: status %h, expected %h or %h, since slot %0d (%h) is outside the map",
+                x.name, status, errors, errors | ST_NOT_READY, unmapped, x.address + 16'(unmapped)));
   endfunction
 
   // Wait for the burst and judge its reads in the order sent
@@ -1693,6 +1701,7 @@
     set_clk_la(period);
     la_cycles(8);
 
+    dr29_reads(-1.0);
     idle_writes();
     dr25_sequence(period == 3.0);
     drain(part);
@@ -1787,6 +1796,10 @@
     idle_read_check(5.4, 9, 1);
     idle_read_check(6.5, 4, 0);
 
+    // Read the four DR-29 words at 6.3 ns with the first clk_la edge at four phases
+    set_clk_la(6.3);
+    for (int i = 0; i < 4; i++) dr29_reads(6.3 * (real'(i) + 0.5) / 4.0);
+
     // Return
     set_clk_la(part);
     settle();
@@ -1796,6 +1809,86 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // DR-29: the address-error bit of reads whose replies miss their slots
+
+  logic [15:0] dr29_words [4] = '{16'h0482, 16'h0540, 16'h7FFF, 16'h000C};
+  int dr29_last_words;
+  string dr29_seen;
+
+  // Read n words at a on an idle node and judge the read. A negative phase starts it at a random phase between
+  // the clocks, others place the first clk_la edge after the push that far behind it, as idle_read_check does.
+  task automatic dr29_read(logic [15:0] a, int n, real phase);
+    realtime push, last;
+    real delta, met;
+    longint edge_index;
+
+    // Wait for the replies of the last read, which the hub answers one every six clk_la cycles
+    ring.wait_idle();
+    la_cycles(16 + 8 * dr29_last_words);
+    ring_cycles(4);
+    dr29_last_words = n;
+    if (phase < 0.0) shift_clk_la(period_ns * real'(rng.below(1000)) / 1000.0);
+    burst_id = "DR-29";
+    burst_case = phase < 0.0 ? "DR-29 read on an idle node"
+                             : $sformatf("DR-29 read on an idle node, first clk_la edge %.3f ns after the push", phase);
+    burst.delete();
+
+    // Send the read, then place the clk_la edges
+    @(negedge clk_ring);
+    burst_read(a, n);
+    push = $realtime + 35.0;
+    if (phase >= 0.0) begin
+      last = la_posedge_time[la_posedges % EDGE_HISTORY];
+      delta = push + phase - last;
+      while (delta >= period_ns) delta -= period_ns;
+      shift_clk_la(delta);
+    end
+    burst_finish();
+
+    // Measure the phase that the read met
+    if (phase >= 0.0) begin
+      edge_index = la_posedges;
+      while (edge_index > 1 && la_posedge_time[(edge_index - 1) % EDGE_HISTORY] > push) edge_index--;
+      met = la_posedge_time[edge_index % EDGE_HISTORY] - push;
+      if (met < phase - 0.005 || met > phase + 0.005)
+        fail($sformatf("DR-29 bench: the read of %h at clk_la %.3f ns met phase %.3f ns, not %.3f ns", a, period_ns,
+                       met, phase));
+    end
+    dr29_seen = {dr29_seen, $sformatf(" %h+%0d:%h", a, n, burst_status(0))};
+  endtask
+
+  // Read the four words of DR-29 alone, then, at a random phase, runs with one word outside the map beside
+  // words that a unit answers. The word outside ends the run where it can, so that its reply is the last:
+  // comparator words 10 and 15, matrix word 5, sequencer offsets 02, 07 and 18, rule word 6, offsets 60 and
+  // 7F, capture status word 4, and the last word below the buffer.
+  task automatic dr29_reads(real phase);
+    int p, c, k, s, r;
+    dr29_seen = "";
+    dr29_last_words = 1;
+    foreach (dr29_words[i]) dr29_read(dr29_words[i], 1, phase);
+    if (phase < 0.0) begin
+      p = rng.below(PORTS);
+      c = rng.below(CMPS - 1);
+      k = rng.below(7);
+      s = rng.below(4);
+      r = rng.below(2);
+      dr29_read(cmp_addr(p, c, 0), 11, phase);
+      dr29_read(cmp_addr(p, c, 15), 2, phase);
+      dr29_read(mat_addr(k, 0), 6, phase);
+      dr29_read(SEQ_CTRL, 3, phase);
+      dr29_read(16'h0487, 2, phase);
+      dr29_read(count_addr(0, 0), 9, phase);
+      dr29_read(rule_addr(s, r, 0), 7, phase);
+      dr29_read(16'h04E0, 1, phase);
+      dr29_read(16'h04FF, 2, phase);
+      dr29_read(cap_addr(p, 0), 5, phase);
+      dr29_read(16'h7FFF, 2, phase);
+    end
+    note($sformatf("DR-29: clk_la %.3f ns: reads on an idle node%s, address+words:status%s", period_ns,
+                   phase < 0.0 ? "" : $sformatf(" with the first clk_la edge %.3f ns after the push", phase), dr29_seen));
+  endtask
+
+  // ---------------------------------------------------------------------
   // Reset runs
 
   // Configure a little of everything, remembered by the mirror
--- a/tb/foraker_ela_tb.sv
+++ b/tb/foraker_ela_tb.sv
@@ -735,7 +735,7 @@
   // ---------------------------------------------------------------------
   // Watchdog and run selection
 
-  real watchdog_us = 150.0;
+  real watchdog_us = 200.0;
 
   initial begin
     #(watchdog_us * 1000.0);
