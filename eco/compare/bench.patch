--- a/tb/ela_tb_runs.svh
+++ b/tb/ela_tb_runs.svh
@@ -213,6 +213,93 @@
       wait_channels_idle(4);
     end
     note($sformatf("inbound request to outbound request: %0d edges", inbound_latency));
+
+    // DR-26: rising-edge mode of every comparator
+    rising_edge_walk();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // DR-26: a miss and two matches in a row for every comparator in rising-edge mode
+
+  // Each comparator keeps the tag of the latency walk and gets its rising-edge bit. The model's events of the
+  // three samples give the expected requests on the comparator's channel, which must rise at edge 5 after the
+  // first match and not again for the second.
+  task automatic rising_edge_walk();
+    int walked;
+
+    note("DR-26: rising-edge bit on every comparator, then a miss and two matches in a row");
+    for (int k = 0; k < CHANNELS; k++) begin
+      logic [79:0] mask;
+      mask = '0;
+      for (int e = k; e < 64; e += CHANNELS) mask[e] = 1;
+      cfg_matrix(k, mask);
+    end
+    for (int p = 0; p < PORTS; p++)
+      for (int c = 0; c < CMPS; c++) cfg_post(cmp_addr(p, c, 9), '{16'h0005});
+    flush();
+    wait_channels_idle(4);
+
+    walked = 0;
+    for (int p = 0; p < PORTS; p++)
+      for (int c = 0; c < CMPS; c++) begin
+        sample_set s [3];
+        longint first, expect_rise [$], seen [$];
+        string expect_text, seen_text;
+        int e, k;
+        bit wrong;
+        e = p * CMPS + c;
+        k = e % CHANNELS;
+        expect_rise.delete();
+        seen.delete();
+        expect_text = "";
+        seen_text = "";
+
+        // Miss by one tag bit, then match twice
+        for (int i = 0; i < 3; i++) begin
+          s[i] = new();
+          s[i].valid[p] = 1;
+          s[i].tag[p] = i == 0 ? 8'(8'h90 + c) : 8'(8'h10 + c);
+          s[i].data[p] = 64'(e);
+        end
+        clear_rises();
+        foreach (s[i]) push_samples(s[i]);
+        wait_samples_done();
+        la_cycles(10);
+
+        // Expected rises from the model's events, in edges from the first match's cycle
+        first = s[1].capture_edge - 1;
+        foreach (s[i]) begin
+          longint m;
+          m = s[i].capture_edge;
+          if (event_edge[m % EVENT_HISTORY] == m && event_log[m % EVENT_HISTORY][e]) begin
+            expect_rise.push_back(m + 4 - first);
+            expect_text = {expect_text, $sformatf(" %0d", m + 4 - first)};
+          end
+        end
+        if (expect_rise.size() != 1 || expect_rise[0] != 5)
+          fail($sformatf("DR-26: port %0d comparator %0d: the bench model expects requests at edges {%s }, not at edge 5 alone",
+                         p, c, expect_text));
+
+        // Compare the comparator's channel, and every other one, with the model
+        for (int j = 0; j < CHANNELS; j++)
+          if (j != k && rise_edge[j].size() != 0)
+            fail($sformatf("DR-26: port %0d comparator %0d in rising-edge mode also raised channel %0d", p, c, j));
+        for (int i = 0; i < rise_edge[k].size(); i++) begin
+          seen.push_back(rise_edge[k][i] - first);
+          seen_text = {seen_text, $sformatf(" %0d", rise_edge[k][i] - first)};
+        end
+        wrong = seen.size() != expect_rise.size();
+        foreach (seen[i])
+          if (i >= expect_rise.size() || seen[i] != expect_rise[i]) wrong = 1;
+        if (wrong)
+          fail($sformatf("DR-26: port %0d comparator %0d in rising-edge mode raised channel %0d at edges {%s } after a miss and two matches, expected {%s }",
+                         p, c, k, seen_text, expect_text));
+        else
+          walked++;
+        wait_channels_idle(4);
+      end
+    note($sformatf("DR-26: %0d of %0d comparators in rising-edge mode hit once, on the first of two matches", walked,
+                   PORTS * CMPS));
   endtask
 
   // ---------------------------------------------------------------------
