--- a/tb/ela_tb_runs.svh
+++ b/tb/ela_tb_runs.svh
@@ -673,64 +673,113 @@
   endtask
 
   // ---------------------------------------------------------------------
-  // DR-24: a packet one or two idle cycles behind a header cut after one word
+  // DR-24: packets right behind a cut header or a packet cut after its address
 
-  // Send a lone header for this node and, pause idle cycles behind it, a read or a write, then compare every
-  // word that comes back. One idle cycle behind, a read answers with bit 3, each reply one slot early and 0
-  // in its last slot. A write there, and any packet further behind, is served normally.
-  task automatic cut_header_step(logic [3:0] cut_command, bit is_write, int n, int pause, int lead);
+  // Send the cut part of a packet for this node, a lone header or a header and its address, and a read or a
+  // write pause idle cycles behind it, then compare every word that comes back. Behind one idle cycle or more
+  // the follower is served in full. With no idle cycle the two join into one run, which the node judges by
+  // its first header alone.
+  task automatic cut_step(logic [3:0] cut_command, int cut_n, bit with_address, bit is_write, int n, int pause,
+                          int lead);
     ring_packet cut, follower;
-    logic [15:0] a, value, st, care, expect_status;
-    logic [15:0] data [$], expect_words [$];
-    string sent, expected, got, label;
-    bit wrong;
-
-    a = is_write ? mat_addr(1, 2) : mat_addr(0, 0);
+    logic [15:0] a, cut_from, value, st, care, expect_status;
+    logic [15:0] cut_words [$], words [$], run [$], data [$], expect_words [$];
+    string sent, expected, got, label, cut_name;
+    bit acted, wrong;
+
+    // Pick the addresses and name the step
+    cut_from = cut_command == CMD_WRITE ? mat_addr(1, 0) : cmp_addr(0, 1, 0);
+    a = is_write ? mat_addr(1, 4) : cmp_addr(0, 0, 0);
+    cut_name = cut_command == CMD_WRITE ? "write" : "read";
+    if (with_address) cut_name = {cut_name, $sformatf(" packet (N %0d) cut after its address", cut_n)};
+    else cut_name = {cut_name, " header cut after one word"};
     if (is_write) label = $sformatf("write of %0d to %h", n, a);
     else label = $sformatf("read of %0d from %h", n, a);
-    if (pause == 1) label = {label, " one idle cycle behind a cut "};
-    else label = {label, $sformatf(" %0d idle cycles behind a cut ", pause)};
-    if (cut_command == CMD_WRITE) label = {label, "write header"};
-    else label = {label, "read header"};
-
-    // Expected reply, from the mirror before a write changes it
+    if (pause == 0) label = {label, " right behind a ", cut_name};
+    else if (pause == 1) label = {label, " one idle cycle behind a ", cut_name};
+    else label = {label, $sformatf(" %0d idle cycles behind a ", pause), cut_name};
+
+    // Build both packets
+    cut_words = '{header(cut_command, NODE_ID, cut_n)};
+    if (with_address) cut_words.push_back(cut_from);
     if (is_write) begin
-      expect_words = '{header(CMD_WRITE, NODE_ID, n), a};
+      words = '{header(CMD_WRITE, NODE_ID, n), a};
       for (int i = 0; i < n; i++) begin
         check.mirror_read(a + 16'(i), value, st, care);
         data.push_back(~value);
-        expect_words.push_back(~value);
+        words.push_back(~value);
       end
+      words.push_back(junk());
     end else begin
-      expect_words = '{header(CMD_READ, NODE_ID, n), a};
-      expect_status = pause == 1 ? ST_DONE | ST_NOT_READY : ST_DONE;
-      for (int i = 0; i < n; i++) begin
-        check.mirror_read(a + 16'(i), value, st, care);
-        expect_status |= st;
-        check.mirror_read(a + 16'(pause == 1 ? i + 1 : i), value, st, care);
-        expect_words.push_back(pause == 1 && i == n - 1 ? 16'h0000 : value);
+      words = '{header(CMD_READ, NODE_ID, n), a};
+      for (int i = 0; i < n + 1; i++) words.push_back(junk());
+    end
+
+    // Expect the follower served in full behind an idle cycle
+    acted = 0;
+    if (pause > 0) begin
+      expect_words = words;
+      if (is_write) begin
+        expect_words[n + 2] = check.write_expectation(a, data);
+      end else begin
+        expect_status = ST_DONE;
+        for (int i = 0; i < n; i++) begin
+          check.mirror_read(a + 16'(i), value, st, care);
+          expect_status |= st;
+          expect_words[2 + i] = value;
+        end
+        expect_words[n + 2] = expect_status;
       end
     end
 
+    // Without an idle cycle the words form one packet under the first header. A run that is not N + 3 words
+    // long for that header passes unchanged, except that a read fills its slots that fall inside the run, and
+    // it gets no status. The follower is then not served at all. A run of the right length is served as the
+    // first header's packet, so its later words are that packet's slots or write data.
+    if (pause == 0) begin
+      run = cut_words;
+      foreach (words[i]) run.push_back(words[i]);
+      acted = run.size() == cut_n + 3;
+      expect_words = run;
+      if (cut_command == CMD_READ) begin
+        expect_status = ST_DONE;
+        for (int i = 0; i < cut_n && i + 2 < run.size(); i++) begin
+          check.mirror_read(cut_from + 16'(i), value, st, care);
+          expect_status |= st;
+          expect_words[2 + i] = value;
+        end
+        if (acted) expect_words[cut_n + 2] = expect_status;
+      end else if (acted) begin
+        data.delete();
+        for (int i = 0; i < cut_n; i++) data.push_back(run[2 + i]);
+        expect_words[cut_n + 2] = check.write_expectation(cut_from, data);
+      end
+      if (acted) label = {label, $sformatf(", one run of %0d words that fits its header and is served", run.size())};
+      else label = {label, $sformatf(", one run of %0d words that does not fit its header and gets no status",
+                                     run.size())};
+    end
+
+    // Send them
     ring.wait_idle();
     ring_cycles(lead);
-    cut = ring.post('{header(cut_command, NODE_ID, 1)}, pause);
-    if (is_write) begin
-      expect_words.push_back(check.write_expectation(a, data));
-      follower = post_write(a, data);
+    if (pause == 0) begin
+      cut = ring.post(run);
+      ring.wait_done(cut);
+      follower = cut;
     end else begin
-      expect_words.push_back(expect_status);
-      follower = post_read(a, n);
+      cut = ring.post(cut_words, pause);
+      follower = ring.post(words);
+      ring.wait_done(cut);
+      ring.wait_done(follower);
+      wrong = cut.outcome != FULL || cut.out_words.size() != cut_words.size();
+      foreach (cut_words[i])
+        if (!wrong && cut.out_words[i] !== cut_words[i]) wrong = 1;
+      if (wrong) fail($sformatf("DR-24: %s: the cut part did not pass unchanged", label));
+      if (follower.start - cut.start != cut_words.size() + pause)
+        fail($sformatf("DR-24: %s: it started %0d ring cycles after the cut part", label, follower.start - cut.start));
     end
-    ring.wait_done(cut);
-    ring.wait_done(follower);
 
-    if (cut.outcome != FULL || cut.out_words.size() != 1 || cut.out_words[0] != cut.words[0])
-      fail($sformatf("DR-24: %s: the cut header did not pass as one word", label));
-    if (follower.start - cut.start != 1 + pause)
-      fail($sformatf("DR-24: %s: it started %0d ring cycles after the cut header", label, follower.start - cut.start));
-
-    // Every word of the reply
+    // Compare every word
     wrong = follower.outcome != FULL || follower.out_words.size() != expect_words.size();
     sent = "";
     expected = "";
@@ -747,6 +796,10 @@
       fail($sformatf("DR-24: %s: sent%s, came back %s%s, expected%s", label, sent, follower.outcome.name(), got,
                      expected));
     note($sformatf("%s: sent%s, came back%s", label, sent, got));
+
+    // Read back the follower's target and the words that a joined write made
+    if (is_write) reg_check(a, n);
+    if (acted && cut_command == CMD_WRITE) reg_check(cut_from, cut_n);
   endtask
 
   // ---------------------------------------------------------------------
@@ -877,6 +930,7 @@
     logic [15:0] words [$];
     logic [15:0] v, st;
     int pauses [$] = '{1, 8, 40};
+    int sizes [$] = '{1, 2, 8};
 
     begin_run();
 
@@ -1021,15 +1075,23 @@
     foreach (pauses[i])
       for (int kept = 0; kept < 3; kept++) cut_read_step(kept, pauses[i]);
 
-    // Reads and a write one idle cycle behind a header cut after one word, and a read two idle cycles behind
-    note("packets behind a header cut after one word (DR-24)");
-    for (int lead = 4; lead < 6; lead++) begin
-      cut_header_step(lead == 4 ? CMD_READ : CMD_WRITE, 0, 1, 1, lead);
-      cut_header_step(lead == 4 ? CMD_READ : CMD_WRITE, 0, 2, 1, lead);
-    end
-    cut_header_step(CMD_READ, 1, 1, 1, 4);
-    reg_check(mat_addr(1, 2));
-    cut_header_step(CMD_READ, 0, 2, 2, 4);
+    // Reads of 1, 2 and 8 words and a write behind each kind of cut, and a read two idle cycles behind
+    note("packets behind a cut header or a packet cut after its address (DR-24)");
+    for (int kind = 0; kind < 2; kind++) begin
+      logic [3:0] command;
+      command = kind == 0 ? CMD_READ : CMD_WRITE;
+      foreach (sizes[i]) cut_step(command, 1, 0, 0, sizes[i], 1, 4 + i % 2);
+      cut_step(command, 1, 0, 1, 1, 1, 4 + kind);
+      for (int pause = 0; pause < 4; pause++) begin
+        foreach (sizes[i]) cut_step(command, 1, 1, 0, sizes[i], pause, 4 + (i + pause) % 2);
+        cut_step(command, 1, 1, 1, 1, pause, 5 - kind);
+      end
+    end
+    cut_step(CMD_READ, 1, 0, 0, 2, 2, 4);
+
+    // Joined runs whose length fits the first header
+    cut_step(CMD_READ, 3, 1, 0, 1, 0, 4);
+    cut_step(CMD_WRITE, 3, 1, 1, 1, 0, 5);
 
     // rst_ring_n soon after a committed eight-word write
     note("rst_ring_n after the run of an eight-word write (DR-16)");
