--- a/tb/ela_tb_runs.svh
+++ b/tb/ela_tb_runs.svh
@@ -1184,6 +1184,615 @@
     note("rst_ring_n after the run of an eight-word write (DR-16)");
     for (int k = 1; k <= 6; k++) write_reset_step(5.0 * k);
     reg_check(SENTINEL_A);
+
+    // Replies at clk_la periods from 1.2 to 10 ns (DR-25, R-1)
+    period_sweep();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // DR-25 and R-1: ring replies at clk_la periods from 666.6 ps to 10 ns
+
+  localparam int RING_DELAY = 8;
+  localparam int FIRST_TRIGGER = 8;
+  localparam logic [15:0] TRIGGER = 16'h8000;
+
+  // One packet of a sweep step, as sent
+  class ring_access;
+    ring_packet pkt;
+    bit write;
+    int n;
+    int sent;
+    int channel;
+    logic [15:0] address;
+    logic [15:0] data [$];
+    logic [15:0] old_words [$];
+    logic [15:0] new_words [$];
+    real period;
+    string id;
+    string label;
+    string name;
+  endclass
+
+  ring_access burst [$];
+  ring_access step_writes [$];
+  bit step_written [int];
+  int next_trigger;
+  string burst_id = "DR-25";
+  string burst_case = "";
+
+  int period_packets;
+  int period_slots;
+  int period_flagged;
+  int period_flagged_writes;
+  int period_timed;
+  int period_failures;
+
+  function automatic void ring_fail(string id, string part, real period, string label, string text);
+    period_failures++;
+    fail($sformatf("%s %s: clk_la %.3f ns, %s, %s", id, part, period, label, text));
+  endfunction
+
+  // Writable words of the register map
+  function automatic bit writable(logic [15:0] a);
+    if (a < 16'h0400) return a[3:0] <= 4'd9;
+    if (a < 16'h0480) return a[2:0] <= 3'd4;
+    if (a == SEQ_CTRL || (a >= 16'h0488 && a < 16'h0490)) return 1;
+    if (a >= 16'h04A0 && a < 16'h04E0) return a[2:0] <= 3'd5;
+    if (a >= 16'h0500 && a < 16'h0540) return a[2:0] == 3'd3;
+    return 0;
+  endfunction
+
+  // Name the register that holds a stray value, if the mirror knows one
+  function automatic string owner_of(logic [15:0] value, logic [15:0] own);
+    logic [15:0] v, st, care;
+    if (value == 16'h0) return "";
+    for (int a = 0; a < 16'h0540; a++) begin
+      if (16'(a) == own) continue;
+      check.mirror_read(16'(a), v, st, care);
+      if (care == 16'hFFFF && st == ST_DONE && v == value) return $sformatf(" (the word at %h)", 16'(a));
+    end
+    return "";
+  endfunction
+
+  // Queue the packets of a burst, whole or cut after some words
+  function automatic void burst_read(logic [15:0] a, int n, int sent = -1, int gap = 1);
+    ring_access x;
+    logic [15:0] words [$];
+    x = new();
+    x.write = 0;
+    x.n = n;
+    x.address = a;
+    x.id = burst_id;
+    x.label = burst_case;
+    x.period = period_ns;
+    words = '{header(CMD_READ, NODE_ID, n), a};
+    for (int i = 0; i < n + 1; i++) words.push_back(junk());
+    while (sent >= 2 && words.size() > sent) void'(words.pop_back());
+    x.sent = words.size();
+    x.name = $sformatf("packet %0d, a read of %0d at %h", burst.size() + 1, n, a);
+    if (x.sent < n + 3) x.name = {x.name, $sformatf(" cut after %0d words", x.sent)};
+    x.pkt = ring.post(words, gap);
+    burst.push_back(x);
+  endfunction
+
+  // A write is judged when the sweep step ends. With a channel, its last word selects the event that port
+  // 7 raises in every cycle, so the channel's request times the write.
+  function automatic void burst_write(logic [15:0] a, logic [15:0] data [$], int sent = -1, int gap = 1,
+                                      int channel = -1);
+    ring_access x;
+    logic [15:0] words [$];
+    logic [15:0] value, st, care;
+    x = new();
+    x.write = 1;
+    x.n = data.size();
+    x.address = a;
+    x.data = data;
+    x.channel = channel;
+    x.id = burst_id;
+    x.label = burst_case;
+    x.period = period_ns;
+
+    // Note each word's value before and after, as the mirror reads it
+    for (int i = 0; i < x.n; i++) begin
+      check.mirror_read(a + 16'(i), value, st, care);
+      x.old_words.push_back(value);
+      if (writable(a + 16'(i))) begin
+        void'(check.mirror_write(a + 16'(i), data[i]));
+        check.mirror_read(a + 16'(i), value, st, care);
+        void'(check.mirror_write(a + 16'(i), x.old_words[i]));
+      end
+      x.new_words.push_back(value);
+      step_written[int'(a) + i] = 1;
+    end
+    words = '{header(CMD_WRITE, NODE_ID, data.size()), a};
+    foreach (data[i]) words.push_back(data[i]);
+    words.push_back(junk());
+    while (sent >= 2 && words.size() > sent) void'(words.pop_back());
+    x.sent = words.size();
+    x.name = $sformatf("packet %0d, a write of %0d at %h", burst.size() + 1, x.n, a);
+    if (x.sent < x.n + 3) x.name = {x.name, $sformatf(" cut after %0d words", x.sent)};
+    if (channel >= 0) begin
+      x.name = {x.name, $sformatf(" timed by channel %0d", channel)};
+      fire_time[channel].delete();
+    end
+    x.pkt = ring.post(words, gap);
+    burst.push_back(x);
+    step_writes.push_back(x);
+  endfunction
+
+  // Write n words that end in the trigger word of the next free channel, with zeros before it
+  function automatic void burst_timed_write(int n, int gap = 1);
+    logic [15:0] data [$];
+    for (int i = 0; i < n - 1; i++) data.push_back(16'h0000);
+    data.push_back(TRIGGER);
+    burst_write(mat_addr(next_trigger, 3) - 16'(n - 1), data, -1, gap, next_trigger);
+    next_trigger++;
+  endfunction
+
+  function automatic void burst_other(int gap);
+    logic [15:0] words [$];
+    int n;
+    n = rng.range(1, 8);
+    words = '{header(rng.chance(50) ? CMD_READ : CMD_WRITE, 4'(rng.range(1, 15)), n), cmp_addr(0, 0, 0)};
+    for (int i = 0; i < n + 1; i++) words.push_back(junk());
+    void'(ring.post(words, gap));
+  endfunction
+
+  // Let the bridge drain after the ring is idle. A full command queue of reads and a full reply FIFO take
+  // 153 clk_la cycles, and the ring side drops stale replies one per clk_ring cycle.
+  task automatic settle();
+    ring.wait_idle();
+    la_cycles(160);
+    ring_cycles(20);
+  endtask
+
+  // Drain the bridge at the part's period, then return to the period of the step
+  task automatic drain(real part);
+    real period;
+    period = period_ns;
+    set_clk_la(part);
+    settle();
+    set_clk_la(period);
+  endtask
+
+  // Change the clk_la period. The clock generator reads period_ns at every edge, so the new period starts
+  // within one cycle.
+  task automatic set_clk_la(real period);
+    @(posedge clk_la);
+    period_ns = period;
+    repeat (3) @(posedge clk_la);
+  endtask
+
+  // Stretch one clk_la period by delta
+  task automatic shift_clk_la(real delta);
+    real base;
+    @(posedge clk_la);
+    base = period_ns;
+    period_ns = base + delta;
+    @(posedge clk_la);
+    period_ns = base;
+    @(posedge clk_la);
+  endtask
+
+  // Start a burst once the ring is idle, at a random phase between the clocks
+  task automatic burst_start(string id, string name);
+    ring.wait_idle();
+    shift_clk_la(period_ns * real'(rng.below(1000)) / 1000.0);
+    burst_id = id;
+    burst_case = name;
+    burst.delete();
+  endtask
+
+  // Judge a read: each slot holds its own address's data, or 0 when not filled in time, which bit 3 reports
+  function automatic void judge_burst_read(ring_access x);
+    ring_packet pkt;
+    logic [15:0] value, st, care, got, status, errors;
+    bit whole;
+    int slots;
+
+    pkt = x.pkt;
+    if (pkt.outcome != FULL || pkt.out_words.size() != x.sent) begin
+      ring_fail(x.id, "framing", x.period, x.label, $sformatf("%s came back %s with %0d of %0d words", x.name,
+                                                    pkt.outcome.name(), pkt.out_words.size(), x.sent));
+      return;
+    end
+    period_packets++;
+    whole = x.sent == x.n + 3;
+    slots = x.sent - 2 < x.n ? x.sent - 2 : x.n;
+    status = whole ? pkt.out_words[x.n + 2] : 16'h0;
+
+    // Check every slot. A slot of a cut packet may also keep the word sent in it.
+    errors = ST_DONE;
+    for (int i = 0; i < slots; i++) begin
+      check.mirror_read(x.address + 16'(i), value, st, care);
+      errors |= st;
+      got = pkt.out_words[2 + i];
+      period_slots++;
+      if (((got ^ value) & care) == 0) continue;
+      if (got == 16'h0 && (!whole || status[3])) continue;
+      if (!whole && got == pkt.words[2 + i]) continue;
+      ring_fail(x.id, "read slot", x.period, x.label, $sformatf("%s: slot %0d (%h) holds %h%s under status %h, expected %h%s",
+                x.name, i, x.address + 16'(i), got, owner_of(got, x.address + 16'(i)), status, value & care,
+                whole && !status[3] ? "" : " or 0"));
+    end
+    if (!whole) return;
+
+    // Bits 1 and 2 are exact without bit 3, and with it they name only accesses of the packet
+    if (status[3]) period_flagged++;
+    if (status[15:5] != 0 || !status[0] || status[4] || (!status[3] && status != errors) ||
+        (status[3] && ((status[1] && !errors[1]) || (status[2] && !errors[2]))))
+      ring_fail(x.id, "read status", x.period, x.label, $sformatf("%s: status %h, expected %h without bit 3, or bit 3 with no more than %h",
+                x.name, status, errors, errors | ST_NOT_READY));
+  endfunction
+
+  // Wait for the burst and judge its reads in the order sent
+  task automatic burst_finish();
+    foreach (burst[i]) ring.wait_done(burst[i].pkt);
+    foreach (burst[i])
+      if (!burst[i].write) judge_burst_read(burst[i]);
+  endtask
+
+  // Status of a packet of the last burst, and the data and status of its later one-word packets
+  function automatic logic [15:0] burst_status(int i);
+    ring_packet pkt;
+    pkt = burst[i].pkt;
+    return pkt.outcome == FULL && pkt.out_words.size() == burst[i].n + 3 ? pkt.out_words[burst[i].n + 2] : 16'h0;
+  endfunction
+
+  function automatic string burst_replies(int from);
+    string text;
+    text = "";
+    for (int i = from; i < burst.size(); i++)
+      text = {text, $sformatf(" %h:%h", burst[i].pkt.out_words.size() > 2 ? burst[i].pkt.out_words[2] : 16'h0,
+                              burst_status(i))};
+    return text;
+  endfunction
+
+  // Judge a write at the part's period, from its status, its channel's request and the words read back: all
+  // made or none, and without bit 3 made before the status word left ring_out
+  task automatic judge_write(ring_access x);
+    ring_packet pkt;
+    logic [15:0] status, expect_status, st;
+    logic [15:0] words [$];
+    realtime leave, landed;
+    bit whole, any, made, kept;
+
+    pkt = x.pkt;
+    if (pkt.outcome != FULL || pkt.out_words.size() != x.sent) begin
+      ring_fail(x.id, "framing", x.period, x.label, $sformatf("%s came back %s with %0d of %0d words", x.name,
+                                                              pkt.outcome.name(), pkt.out_words.size(), x.sent));
+      return;
+    end
+    period_packets++;
+    whole = x.sent == x.n + 3;
+    status = whole ? pkt.out_words[x.n + 2] : 16'h0;
+    leave = ring_posedge_time[(pkt.start + RING_DELAY + x.n + 2) % EDGE_HISTORY];
+    any = 0;
+    expect_status = ST_DONE;
+    for (int i = 0; i < x.n; i++) begin
+      if (writable(x.address + 16'(i))) any = 1;
+      else expect_status |= ST_ADDR_ERROR;
+    end
+
+    // Made or kept: the channel fired after the packet, or the words read back new or old
+    landed = -1.0;
+    if (x.channel >= 0) begin
+      foreach (fire_time[x.channel][i])
+        if (landed < 0.0 && fire_time[x.channel][i] > ring_posedge_time[(pkt.start + 1) % EDGE_HISTORY])
+          landed = fire_time[x.channel][i];
+      made = landed >= 0.0;
+      kept = !made;
+    end else begin
+      made = any;
+      kept = 1;
+      if (any) begin
+        read_words(x.address, x.n, words, st);
+        for (int i = 0; i < x.n; i++) begin
+          if (!writable(x.address + 16'(i))) continue;
+          if (words[i] != x.new_words[i]) made = 0;
+          if (words[i] != x.old_words[i]) kept = 0;
+        end
+      end
+      if (!made && !kept)
+        ring_fail(x.id, "write made", x.period, x.label, $sformatf("%s: part of its words was written", x.name));
+    end
+
+    // A cut write changes nothing
+    if (!whole) begin
+      if (!kept) ring_fail(x.id, "write made", x.period, x.label, $sformatf("%s: its words were written", x.name));
+      return;
+    end
+
+    // Status from the map, 0009 for a write that found the queue full and made nothing
+    if (status[3]) begin
+      period_flagged++;
+      period_flagged_writes++;
+    end
+    if (made || !any) begin
+      if ((status & ~ST_NOT_READY) != expect_status && !(!any && status == (ST_DONE | ST_NOT_READY)))
+        ring_fail(x.id, "write status", x.period, x.label, $sformatf("%s: status %h, expected %h with or without bit 3",
+                                                                     x.name, status, expect_status));
+    end else if (kept && status != (ST_DONE | ST_NOT_READY)) begin
+      ring_fail(x.id, "write made", x.period, x.label, $sformatf("%s: status %h, and its words were not written",
+                                                                 x.name, status));
+    end
+
+    // The trigger word lands last, so it times the whole packet
+    if (made && x.channel >= 0 && !status[3]) begin
+      period_timed++;
+      if (landed >= leave)
+        ring_fail(x.id, "write in time", x.period, x.label, $sformatf("%s: its last word took effect at %.3f ns, %.3f ns after its status %h left ring_out at %.3f ns",
+                  x.name, landed, landed - leave, status, leave));
+    end
+    if (made)
+      for (int i = 0; i < x.n; i++) void'(check.mirror_write(x.address + 16'(i), x.data[i]));
+  endtask
+
+  // Give words 0 to 7 of ports 0 and 1, channels 0 to 6 and the limits values that name their address. Channels
+  // 7 to 15 select nothing, and comparator 7 of port 7 hits every sample, so that a trigger word fires its
+  // channel as soon as it lands.
+  task automatic fill_ring_image();
+    logic [15:0] words [$];
+    for (int e = 0; e < 16; e++) begin
+      words.delete();
+      for (int w = 0; w < 8; w++) words.push_back(16'h5000 | 16'(e * 16 + w));
+      cfg_post(16'(e * 16), words);
+    end
+    for (int k = 0; k < CHANNELS; k++) begin
+      words.delete();
+      for (int w = 0; w < 5; w++) words.push_back(k < 7 ? 16'h6000 | 16'(k * 8 + w) : 16'h0000);
+      cfg_post(mat_addr(k, 0), words);
+    end
+    words.delete();
+    for (int h = 0; h < 8; h++) words.push_back(16'h7488 + 16'(h));
+    cfg_post(limit_addr(0, 0), words);
+    cfg_comparator(7, 7, 64'h0, 64'h0, 8'h00, 8'h00, 3'b001);
+    flush();
+  endtask
+
+  // A read of 255 words, then four one-word reads, each one idle cycle behind the one before. The long read
+  // covers the image of ports 0 and 1, or 32 buffer entries that the model knows, whose replies take longer.
+  task automatic dr25_sequence(bit from_buffer);
+    logic [15:0] a;
+    a = 16'h0000;
+    if (from_buffer) begin
+      a = buf_addr(1, 0, 0);
+      for (int q = PORTS - 1; q >= 0; q--)
+        if (model.entry_known[q][0] && model.entry_known[q][31]) a = buf_addr(q, 0, 0);
+    end
+    burst_start("DR-25", from_buffer ? "DR-25 sequence from the buffer" : "DR-25 sequence");
+    burst_read(a, 255);
+    for (int i = 0; i < 4; i++) burst_read(mat_addr(i, i), 1);
+    burst_finish();
+    note($sformatf("DR-25 sequence at clk_la %.3f ns: the long read from %h answered %h, the one-word reads%s",
+                   period_ns, a, burst_status(0), burst_replies(1)));
+  endtask
+
+  // R-1: an eight-word write, a read of eight buffer words and packets for this node cut after their address
+  // word, each one idle cycle behind the one before, then a one-word read. It follows 24 idle cycles behind,
+  // so that at 10 ns the last buffer replies arrive while the output holds the last cut packet's number.
+  task automatic r1_case(int cuts);
+    int p, e;
+    burst_start("R-1", $sformatf("R-1 with %0d cut packets", cuts));
+    burst_timed_write(8);
+
+    // Read the last entry of a port that the model knows
+    p = 1;
+    e = 0;
+    for (int q = PORTS - 1; q >= 0; q--)
+      if (model.entry_known[q][(model.wr_ptr[q] + ENTRIES - 1) % ENTRIES]) begin
+        p = q;
+        e = (model.wr_ptr[q] + ENTRIES - 1) % ENTRIES;
+      end
+    burst_read(buf_addr(p, e, 0), 8);
+    for (int i = 0; i < cuts; i++) burst_read(16'(rng.below(16'h0540)), rng.range(1, 255), 2, i < cuts - 1 ? 1 : 24);
+    burst_read(mat_addr(rng.below(7), rng.below(5)), 1);
+    burst_finish();
+  endtask
+
+  // Reads stay in words that no write of the sweep changes: ports 0 and 1, port 7, channels 0 to 6, the
+  // sequencer's words up to the counters, capture status, and from there through the buffer and round to 00FF
+  function automatic void traffic_read_range(int n, output logic [15:0] a);
+    int top;
+    case (rng.below(6))
+      0, 1: begin a = 16'h0000; top = 16'h0100; end
+      2: begin a = 16'h0380; top = 16'h0438; end
+      3: begin a = 16'h0480; top = 16'h04A0; end
+      default: begin a = 16'h0500; top = 'h10100; end
+    endcase
+    if (top - int'(a) < n) begin
+      a = 16'h0500;
+      top = 'h10100;
+    end
+    a = a + 16'(rng.below(top - int'(a) - n + 1));
+  endfunction
+
+  // Writes go to ports 2 to 6 and the rules, or to words that take no write, each word once a sweep step
+  function automatic logic [15:0] traffic_write_address(int n);
+    logic [15:0] a;
+    bit taken;
+    for (int tries = 0; tries < 20; tries++) begin
+      case (rng.below(6))
+        0, 1, 2: a = 16'h0100 + 16'(rng.below(16'h0270 - n + 1));
+        3: a = 16'h04A0 + 16'(rng.below(16'h0040 - n + 1));
+        4: a = 16'h0540 + 16'(rng.below(16'h7AC0 - n));
+        default: a = rng.chance(50) ? SEQ_STATUS : buf_addr(rng.below(PORTS), rng.below(ENTRIES), 0);
+      endcase
+      taken = 0;
+      for (int i = 0; i < n; i++) if (step_written.exists(int'(a) + i)) taken = 1;
+      if (!taken) break;
+    end
+    return a;
+  endfunction
+
+  // Send short and long reads, timed and other writes, cut packets and packets for other nodes, mostly one idle
+  // cycle apart
+  task automatic random_burst(int count);
+    int long_at;
+    burst_start("DR-25", "random traffic");
+    long_at = rng.below(count);
+    for (int i = 0; i < count; i++) begin
+      logic [15:0] data [$];
+      logic [15:0] a;
+      int gap, n, kind;
+      gap = rng.chance(80) ? 1 : rng.range(2, 4);
+      kind = i == long_at ? 0 : rng.range(1, 9);
+      n = kind == 0 ? rng.range(17, 128) : kind <= 3 || kind == 7 ? rng.range(1, 16) : rng.range(1, 8);
+      data.delete();
+      for (int w = 0; w < n; w++) data.push_back(16'hE000 | 16'(rng.below(4096)));
+      case (kind)
+        0, 1, 2, 3: begin
+          traffic_read_range(n, a);
+          burst_read(a, n, -1, gap);
+        end
+        4, 5: begin
+          if (next_trigger < CHANNELS) burst_timed_write(n, gap);
+          else burst_write(traffic_write_address(n), data, -1, gap);
+        end
+        6: burst_write(traffic_write_address(n), data, -1, gap);
+        7: begin
+          traffic_read_range(n, a);
+          burst_read(a, n, rng.range(2, n + 2), gap);
+        end
+        8: burst_write(traffic_write_address(n), data, rng.range(2, n + 2), gap);
+        default: burst_other(gap);
+      endcase
+    end
+
+    // End on a one-word read, which also stops a long read that is still issuing past its slots
+    burst_read(mat_addr(rng.below(7), rng.below(5)), 1);
+    burst_finish();
+  endtask
+
+  // Send timed writes of one, three and eight words, each to an idle node
+  task automatic idle_writes();
+    int sizes [$] = '{1, 3, 8};
+    foreach (sizes[i]) begin
+      burst_start("DR-25", $sformatf("write of %0d words on an idle node", sizes[i]));
+      burst_timed_write(sizes[i]);
+      burst_finish();
+      for (int t = 0; t < 100 && fire_time[next_trigger - 1].size() == 0; t++) @(posedge clk_la);
+      la_cycles(4);
+    end
+  endtask
+
+  // Run the ring checks at one period with port 7 valid in every cycle, then judge the writes at the part's
+  // period and clear the trigger words
+  task automatic period_step(real period, real part, int traffic);
+    logic [15:0] words [$];
+    period_packets = 0;
+    period_slots = 0;
+    period_flagged = 0;
+    period_flagged_writes = 0;
+    period_timed = 0;
+    period_failures = 0;
+    step_writes.delete();
+    step_written.delete();
+    next_trigger = FIRST_TRIGGER;
+    stim_mode = STIM_WORKLOAD;
+    set_clk_la(period);
+    la_cycles(8);
+
+    idle_writes();
+    dr25_sequence(period == 3.0);
+    drain(part);
+    r1_case(31);
+    random_burst(traffic);
+
+    // Judge the writes at the part's period
+    set_clk_la(part);
+    settle();
+    foreach (step_writes[i]) judge_write(step_writes[i]);
+    stim_mode = STIM_IDLE;
+    wait_channels_idle(4);
+    for (int k = FIRST_TRIGGER; k < next_trigger; k++) cfg_post(mat_addr(k, 3), '{16'h0000});
+    flush();
+    wait_channels_idle(4);
+    note($sformatf("DR-25: clk_la %.3f ns: %0d packets, %0d slots checked, %0d statuses with bit 3 (%0d of writes), %0d writes timed against their status, %0d failures",
+                   period, period_packets, period_slots, period_flagged, period_flagged_writes, period_timed,
+                   period_failures));
+  endtask
+
+  // Send one-word reads to an idle node, with the first clk_la edge after the push placed at each phase in
+  // turn. The header goes out at the next ring negedge and the read is pushed 35 ns later, at the third
+  // edge after the one that samples the header.
+  task automatic idle_read_check(real period, int reads, bit required);
+    real phases [$];
+    int exact;
+    string seen;
+
+    set_clk_la(period);
+    for (int i = 0; i < reads - 1; i++) phases.push_back(period * (real'(i) + 0.5) / real'(reads - 1));
+    phases.push_back(period - 0.01);
+    exact = 0;
+    seen = "";
+    foreach (phases[i]) begin
+      ring_packet pkt;
+      logic [15:0] a, value, st, care;
+      realtime push, last;
+      real delta, phase;
+      longint edge_index;
+      string label;
+
+      // Place the clk_la edges
+      ring.wait_idle();
+      la_cycles(20);
+      a = mat_addr(rng.below(7), rng.below(5));
+      @(negedge clk_ring);
+      pkt = post_read(a, 1);
+      push = $realtime + 35.0;
+      last = la_posedge_time[la_posedges % EDGE_HISTORY];
+      delta = push + phases[i] - last;
+      while (delta >= period) delta -= period;
+      shift_clk_la(delta);
+      ring.wait_done(pkt);
+
+      // Measure the phase that the read met
+      edge_index = la_posedges;
+      while (edge_index > 1 && la_posedge_time[(edge_index - 1) % EDGE_HISTORY] > push) edge_index--;
+      phase = la_posedge_time[edge_index % EDGE_HISTORY] - push;
+      label = $sformatf("one-word read on an idle node with the first clk_la edge %.3f ns after the push", phase);
+      if (phase < phases[i] - 0.005 || phase > phases[i] + 0.005)
+        fail($sformatf("DR-25 bench: the idle read at clk_la %.3f ns met phase %.3f ns, not %.3f ns", period, phase,
+                       phases[i]));
+      if (pkt.outcome != FULL) begin
+        if (required) ring_fail("DR-25", "idle read", period, label, $sformatf("the read of %h came back %s", a,
+                                                                        pkt.outcome.name()));
+        continue;
+      end
+      check.mirror_read(a, value, st, care);
+      if (pkt.out_words[3] == ST_DONE && pkt.out_words[2] == value) exact++;
+      else if (required)
+        ring_fail("DR-25", "idle read", period, label, $sformatf("the read of %h returned %h under status %h, expected %h under 0001",
+                  a, pkt.out_words[2], pkt.out_words[3], value));
+      seen = {seen, $sformatf(" %.3f:%h", phase, pkt.out_words[3])};
+    end
+    note($sformatf("DR-25: clk_la %.3f ns: %0d of %0d one-word reads on an idle node exact, phase:status%s", period,
+                   exact, phases.size(), seen));
+  endtask
+
+  // Run the ring checks at each period, then return to the part's period
+  task automatic period_sweep();
+    real part;
+    real periods [$];
+
+    part = period_ns;
+    periods = '{1.2, 1.66, 3.0, 5.0, 10.0};
+    note("DR-25: values that name their address in ports 0 and 1, channels 0 to 6 and the limits");
+    fill_ring_image();
+
+    // Leave the specified clocks, where the DR-28 probe rests
+    clk_la_slowed = 1;
+    foreach (periods[i]) period_step(periods[i], part, 6);
+    idle_read_check(5.4, 9, 1);
+    idle_read_check(6.5, 4, 0);
+
+    // Return
+    set_clk_la(part);
+    settle();
+    clk_la_slowed = 0;
+    note($sformatf("DR-25: clk_la back at %.4f ns", period_ns));
+    check_sentinels();
   endtask
 
   // ---------------------------------------------------------------------
--- a/tb/foraker_ela_tb.sv
+++ b/tb/foraker_ela_tb.sv
@@ -695,6 +695,40 @@
     return partners.errors;
   endfunction
 
+  // ---------------------------------------------------------------------
+  // Clock edges and outbound requests for the ring checks
+
+  bit clk_la_slowed = 0;
+
+  // Time the clock edges. Ring edge r drives the word that the agent logs as its cycle r.
+  localparam int EDGE_HISTORY = 4096;
+  longint la_posedges = 0;
+  longint ring_posedges = 0;
+  realtime la_posedge_time [EDGE_HISTORY];
+  realtime ring_posedge_time [EDGE_HISTORY];
+
+  always @(posedge clk_la) begin
+    la_posedges++;
+    la_posedge_time[la_posedges % EDGE_HISTORY] = $realtime;
+  end
+
+  always @(posedge clk_ring) begin
+    ring_posedges++;
+    ring_posedge_time[ring_posedges % EDGE_HISTORY] = $realtime;
+  end
+
+  // Note where each channel fired during the sweep, one edge before its request rose
+  realtime fire_time [CHANNELS][$];
+  logic [15:0] request_before = '0;
+
+  always @(negedge clk_la) begin
+    if (clk_la_slowed)
+      for (int k = 0; k < CHANNELS; k++)
+        if (chan_out_req[k] === 1'b1 && request_before[k] !== 1'b1)
+          fire_time[k].push_back(la_posedge_time[(la_posedges - 1) % EDGE_HISTORY]);
+    request_before = chan_out_req;
+  end
+
 `include "ela_tb_runs.svh"
 `include "ela_tb_cases.svh"
 
--- a/tb/ela_tb_probes.sv
+++ b/tb/ela_tb_probes.sv
@@ -0,0 +1,124 @@
+// Probes of the ring bridge and the capture units
+
+`timescale 1ns/1ps
+
+// Bound into the testbench by make's bench targets only. Sign-off builds the bench without this file, because
+// its runs also drive netlists, where these names do not exist.
+module ela_tb_probes
+  import ela_tb_pkg::*;
+(
+  input logic        clk_la,
+  input logic        clk_ring,
+  input logic        rst_la_n,
+  input logic        rst_ring_n,
+  input logic        ring_out_valid,
+  input logic [15:0] ring_out_data
+);
+
+  int errors = 0;
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 20) $display("[%0t] ERROR %s", $realtime, text);
+  endfunction
+
+  // Both reset pins are low from time 0, so the block is known from their first release on
+  bit resets_released = 0;
+
+  initial begin
+    wait (rst_la_n === 1'b1 && rst_ring_n === 1'b1);
+    resets_released = 1;
+  end
+
+  function automatic bit bridge_in_reset();
+    return dut.rst_la !== 1'b0 || dut.rst_ring !== 1'b0 || dut.rst_la_in_ring !== 1'b0 ||
+           dut.rst_ring_in_la !== 1'b0 || dut.u_ring_bridge.la_pointer_clear !== 1'b0;
+  endfunction
+
+  function automatic bit clk_la_specified();
+    real period;
+    period = foraker_ela_tb.period_ns;
+    if (foraker_ela_tb.clk_la_slowed) return 0;
+    return (period > 0.6661 && period < 0.6671) || (period > 0.7402 && period < 0.7412);
+  endfunction
+
+  // DR-27: no second buffer request reaches a capture unit in the cycle of its read_launched
+  logic [PORTS-1:0] unit_launched;
+  logic [PORTS-1:0] unit_buffer_request;
+  logic [PORTS-1:0][15:0] unit_request_address;
+  logic [PORTS-1:0] unit_seen = '0;
+  int launches = 0;
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_unit
+    assign unit_launched[p] = dut.g_capture[p].u_capture.read_launched;
+    assign unit_buffer_request[p] = dut.g_capture[p].u_capture.req_valid & dut.g_capture[p].u_capture.buffer_hit;
+    assign unit_request_address[p] = dut.g_capture[p].u_capture.req_addr;
+  end
+
+  always @(negedge clk_la) begin
+    if (resets_released) begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (unit_launched[p] !== 1'b1) continue;
+        launches++;
+        if (!unit_seen[p]) $display("[%0t] DR-27: capture unit %0d launches its first buffer read", $realtime, p);
+        unit_seen[p] = 1;
+        if (unit_buffer_request[p] !== 1'b0)
+          fail($sformatf("DR-27: capture unit %0d: a buffer request for %h arrived in the cycle of read_launched", p,
+                         unit_request_address[p]));
+      end
+    end
+  end
+
+  // DR-28: the reply FIFO holds at most seven entries while clk_la runs at a specified period, outside resets
+  int peak = 0;
+
+  function automatic void reply_fifo_sample(string clock);
+    logic [3:0] held;
+    if (!resets_released || bridge_in_reset() || !clk_la_specified()) return;
+    held = dut.u_ring_bridge.resp_wptr - dut.u_ring_bridge.resp_rptr;
+    if ($isunknown(held)) return;
+    if (int'(held) > peak) begin
+      peak = int'(held);
+      $display("[%0t] DR-28: the reply FIFO holds %0d entries, the most so far", $realtime, peak);
+    end
+    if (held > 4'd7)
+      fail($sformatf("DR-28: the reply FIFO holds %0d entries at a %s edge, with clk_la at %.4f ns", held, clock,
+                     foraker_ela_tb.period_ns));
+  endfunction
+
+  always @(negedge clk_la) reply_fifo_sample("clk_la");
+  always @(negedge clk_ring) reply_fifo_sample("clk_ring");
+
+  // Log ring_out to the file that +ring_words names, until clk_la first leaves the part's period
+  int words_file = 0;
+  longint ring_cycle = 0;
+
+  initial begin
+    string path;
+    if ($value$plusargs("ring_words=%s", path)) words_file = $fopen(path, "w");
+  end
+
+  always @(posedge clk_ring) ring_cycle++;
+
+  always @(negedge clk_ring) begin
+    if (words_file != 0 && foraker_ela_tb.clk_la_slowed) begin
+      $fclose(words_file);
+      words_file = 0;
+    end
+    if (words_file != 0 && ring_out_valid !== 1'b0)
+      $fdisplay(words_file, "%0d %b %h", ring_cycle, ring_out_valid, ring_out_data);
+  end
+
+  // Fail the run after its own verdict when a probe failed
+  final begin
+    if (words_file != 0) $fclose(words_file);
+    if (errors != 0) begin
+      $display("[%0t] probes: %0d errors, %0d buffer reads launched, reply FIFO peak %0d", $realtime, errors, launches,
+               peak);
+      $display("BENCH FAIL");
+    end
+  end
+
+endmodule
+
+bind foraker_ela_tb ela_tb_probes probes (.*);
