// Testbench runs

  // ---------------------------------------------------------------------
  // Shared set-up

  task automatic begin_run();
    reset_both();
    partners.checking = 1;
    set_partners_cycles(4);
  endtask

  // Sparse random mask with the given number of bits
  function automatic logic [63:0] sparse_mask(int bits);
    logic [63:0] m;
    m = '0;
    for (int i = 0; i < bits; i++) m[rng.below(64)] = 1;
    return m;
  endfunction

  function automatic logic [79:0] sparse_events(int bits, int limit = 64);
    logic [79:0] m;
    m = '0;
    for (int i = 0; i < bits; i++) m[rng.below(limit)] = 1;
    return m;
  endfunction

  // Random comparator: mostly narrow masks, so that samples hit now and then
  function automatic void random_comparator(int p, int c);
    logic [63:0] mask;
    logic [7:0] tag_mask;
    logic [2:0] control;
    case (rng.below(4))
      0: mask = sparse_mask(rng.range(1, 4));
      1: mask = rng.next64();
      2: mask = '1;
      default: mask = sparse_mask(rng.range(4, 12));
    endcase
    tag_mask = rng.chance(50) ? 8'h00 : rng.next64()[7:0] & rng.next64()[7:0];
    control = {rng.chance(30), rng.chance(20), rng.chance(85)};
    cfg_comparator(p, c, rng.next64(), mask, rng.next64()[7:0], tag_mask, control);
  endfunction

  // ---------------------------------------------------------------------
  // Workload: every port valid every cycle, capture running

  task automatic run_workload();
    int window, capture_cycles, wr_ptr;
    ring_packet pkts [PORTS][$];
    real bits_per_cycle;
    realtime capture_start, capture_end;

    begin_run();
    window = 16;
    capture_cycles = 4104;

    // Program two comparators a port and route each to its own channel
    note("configuring comparators, matrix and sequencer");
    for (int p = 0; p < PORTS; p++) begin
      cfg_comparator(p, 0, rng.next64(), {sparse_mask(3)[63:32], 32'h0}, 8'h00, 8'h00, 3'b001);
      cfg_comparator(p, 1, rng.next64(), {sparse_mask(2)[63:32], 32'h0}, rng.next64()[7:0], 8'h01, 3'b101);
    end
    for (int k = 0; k < CHANNELS; k++) cfg_matrix(k, 80'h1 << ((k / 2) * 8 + (k % 2)));
    cfg_rule(0, 0, '0, rule(0, 0, 1, 0, 0, 1));
    cfg_rule(0, 1, 80'h1, rule(0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0));
    chan_model_start();
    seq_start();

    // Capture with every port valid every cycle
    note($sformatf("capturing %0d cycles on all ports", capture_cycles));
    capture_start = $realtime;
    stim_mode = STIM_WORKLOAD;
    la_cycles(capture_cycles);
    stim_mode = STIM_IDLE;
    capture_end = $realtime;
    la_cycles(4);
    seq_stop();
    $display("FIGURE capture_start_ns %0d", longint'(capture_start));
    $display("FIGURE capture_end_ns %0d", longint'(capture_end));

    // Read back with the ports still busy, as they would be in the fabric
    stim_mode = STIM_WORKLOAD;
    check_sequencer();
    for (int p = 0; p < PORTS; p++) check_capture_status(p);
    wr_ptr = model.wr_ptr[0];
    note($sformatf("reading %0d entries of every port before entry %0d", window, wr_ptr));
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < window; i++)
        pkts[p].push_back(post_read(buf_addr(p, (wr_ptr - window + i + ENTRIES) % ENTRIES, 0), 8));
    bits_per_cycle = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint first_ts, last_ts, previous_edge, previous_ts;
      int good;
      good = 0;
      for (int i = 0; i < window; i++) begin
        logic [127:0] e;
        longint sample_edge, ts;
        int index;
        index = (wr_ptr - window + i + ENTRIES) % ENTRIES;
        ring.wait_done(pkts[p][i]);
        if (pkts[p][i].outcome == FULL && check.packet_status(pkts[p][i]) == (ST_DONE | ST_NOT_READY)) begin
          late_reads++;
          ring.wait_idle();
          ring_cycles(24);
          read_entry_words(p, index, pkts[p][i]);
        end
        check.check_entry(p, index, pkts[p][i]);
        e = check.entry_from(pkts[p][i]);
        sample_edge = longint'(e[95:64]);
        ts = longint'(e[47:0]);
        if (e[127:96] != workload_data(p, sample_edge)[63:32] || e[63:56] != workload_tag(p, sample_edge))
          fail($sformatf("port %0d entry %0d does not hold a workload sample", p, index));
        if (i == 0) begin
          first_ts = ts;
        end else if (sample_edge != previous_edge + 1 || ts != previous_ts + 1) begin
          fail($sformatf("port %0d entry %0d: sample of edge %0d ts %0d follows edge %0d ts %0d", p, index,
                         sample_edge, ts, previous_edge, previous_ts));
        end else begin
          good++;
        end
        last_ts = ts;
        previous_edge = sample_edge;
        previous_ts = ts;
      end
      if (last_ts > first_ts) bits_per_cycle += 128.0 * real'(good) / real'(last_ts - first_ts);
    end
    stim_mode = STIM_IDLE;
    $display("FIGURE capture_bits_per_cycle %0d", int'(bits_per_cycle));
    if (int'(bits_per_cycle) != 1024) fail($sformatf("capture stored %.1f bits a cycle, not 1024", bits_per_cycle));
    wait_channels_idle();
  endtask

  // ---------------------------------------------------------------------
  // Sample-to-request latency for every port, comparator and channel

  task automatic run_latency();
    int order [$];
    int latency, inbound_latency;
    bit channel_seen [CHANNELS];

    begin_run();
    set_partners_cycles(3);
    note("configuring one tag comparator for each port and comparator");
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CMPS; c++)
        reg_write(cmp_addr(p, c, 8), '{{8'hFF, 8'(8'h10 + c)}, 16'h0001});
    for (int k = 0; k < CHANNELS; k++) begin
      logic [79:0] mask;
      mask = '0;
      for (int e = k; e < 64; e += CHANNELS) mask[e] = 1;
      cfg_matrix(k, mask);
    end
    chan_model_start();

    for (int i = 0; i < PORTS * CMPS; i++) order.push_back(i);
    order.shuffle();
    for (int k = 0; k < CHANNELS; k++) channel_seen[k] = 0;
    foreach (order[i]) begin
      sample_set s;
      int p, c, k;
      p = order[i] / CMPS;
      c = order[i] % CMPS;
      k = order[i] % CHANNELS;
      s = new();
      s.valid[p] = 1;
      s.tag[p] = 8'(8'h10 + c);
      s.data[p] = rng.next64();
      clear_rises();
      push_samples(s);
      wait_samples_done();
      la_cycles(10);
      for (int j = 0; j < CHANNELS; j++)
        if (j != k && rise_edge[j].size() != 0)
          fail($sformatf("port %0d comparator %0d also raised channel %0d", p, c, j));
      if (rise_edge[k].size() != 1) begin
        fail($sformatf("port %0d comparator %0d: channel %0d rose %0d times", p, c, k, rise_edge[k].size()));
      end else begin
        latency = int'(rise_edge[k][0] - (s.capture_edge - 1));
        channel_seen[k] = 1;
        latency_samples++;
        if (latency > max_latency) max_latency = latency;
        if (latency != 5)
          fail($sformatf("port %0d comparator %0d channel %0d: latency %0d edges, expected 5", p, c, k, latency));
      end
      wait_channels_idle(4);
    end
    for (int k = 0; k < CHANNELS; k++)
      if (!channel_seen[k]) fail($sformatf("channel %0d was never measured", k));
    note($sformatf("%0d port and comparator pairs measured, maximum %0d edges", latency_samples, int'(max_latency)));
    $display("FIGURE trigger_latency_cycles %0d", int'(max_latency));

    // Inbound request to outbound request, for every inbound channel
    chan_model_on = 0;
    for (int k = 0; k < CHANNELS; k++) cfg_matrix(k, 80'h1 << (64 + k));
    flush();
    inbound_latency = -1;
    for (int k = 0; k < CHANNELS; k++) begin
      longint raised;
      clear_rises();
      @(posedge clk_la);
      partners.in_raise_count[k]++;
      while (chan_in_req[k] !== 1'b1) @(posedge clk_la);
      raised = la_edge;
      la_cycles(16);
      if (rise_edge[k].size() != 1) begin
        fail($sformatf("inbound channel %0d raised outbound channel %0d %0d times", k, k, rise_edge[k].size()));
      end else begin
        latency = int'(rise_edge[k][0] - raised);
        // The first synchronizer stage samples the request at edge 1, and the idle channel answers at edge 1 + 4
        if (latency > inbound_latency) inbound_latency = latency;
        if (latency != 5)
          fail($sformatf("inbound channel %0d: outbound request at edge %0d after the request, expected 5", k, latency));
      end
      wait_channels_idle(4);
    end
    note($sformatf("inbound request to outbound request: %0d edges", inbound_latency));
  endtask

  // ---------------------------------------------------------------------
  // Trigger entry of ports without a written sample in the trigger cycle

  // Random sample, never with the trigger tag on port 0
  function automatic void entry_sample(sample_set s, int p);
    s.valid[p] = 1;
    s.data[p] = rng.next64();
    s.tag[p] = rng.next64()[7:0];
    if (p == 0 && s.tag[p] == 8'hA5) s.tag[p] = 8'hA4;
  endfunction

  // Data written before and from the trigger cycle, oldest first
  logic [63:0] entry_before [PORTS][$];
  logic [63:0] entry_after [PORTS][$];

  // Push samples until every port has had its count, keeping the queue a few cycles ahead
  task automatic push_counted(int counts [PORTS], bit from_trigger);
    int left [PORTS];
    bit busy;
    sample_set s;
    left = counts;
    busy = 0;
    for (int p = 0; p < PORTS; p++) if (left[p] > 0) busy = 1;
    while (busy) begin
      s = new();
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (left[p] > 0 && rng.chance(85)) begin
          entry_sample(s, p);
          if (from_trigger) entry_after[p].push_back(s.data[p]);
          else entry_before[p].push_back(s.data[p]);
          left[p]--;
        end
        if (left[p] > 0) busy = 1;
      end
      push_samples(s);
      if (stim_queue.size() > 8) @(negedge clk_la);
    end
  endtask

  // Capture around one trigger, from tag A5 on port 0 or from an inbound channel when channel is 0 or more,
  // then judge each port's status and trigger entry from its own counts and against the model
  task automatic trigger_entry_round(string source, int channel, int leading [PORTS], int trailing [PORTS],
                                     bit in_trigger [PORTS]);
    sample_set s;

    note($sformatf("trigger from %s; ports with no sample in the trigger cycle", source));
    if (channel >= 0) cfg_rule(0, 1, 80'h1 << (64 + channel), rule(0, 0, 0, 1, 0));
    else cfg_rule(0, 1, 80'h1, rule(0, 0, 0, 1, 0));
    seq_start();

    // Leading samples, the trigger cycle, trailing samples
    for (int p = 0; p < PORTS; p++) begin
      entry_before[p].delete();
      entry_after[p].delete();
    end
    push_counted(leading, 0);
    s = new();
    for (int p = 0; p < PORTS; p++) begin
      if (in_trigger[p]) begin
        entry_sample(s, p);
        entry_after[p].push_back(s.data[p]);
      end
    end
    if (channel >= 0) s.raise[channel] = 1;
    else s.tag[0] = 8'hA5;
    push_samples(s);
    push_counted(trailing, 1);
    wait_samples_done();
    la_cycles(8);
    seq_stop();

    for (int p = 0; p < PORTS; p++) begin
      logic [15:0] status [$], st;
      logic [15:0] expect_word [3];
      int written, index, pointer;
      ring_packet pkt;

      // Pointer and index from the counts; the entry at the index is written again at every 512th write
      written = entry_after[p].size();
      index = leading[p] % ENTRIES;
      pointer = (leading[p] + written) % ENTRIES;
      expect_word[0] = 16'(pointer);
      expect_word[1] = 16'(index);
      expect_word[2] = {12'b0, written > 0, written > ENTRIES, 1'b1, leading[p] + written >= ENTRIES};
      read_words(cap_addr(p, 0), 3, status, st);
      note($sformatf("port %0d: %0d before, %0d in the trigger cycle, %0d after: status %h %h %h", p, leading[p],
                     in_trigger[p], trailing[p], status[0], status[1], status[2]));
      for (int w = 0; w < 3; w++)
        if (status[w] != expect_word[w])
          fail($sformatf("port %0d after %0d writes from the trigger on: status word %0d is %h, expected %h", p,
                         written, w, status[w], expect_word[w]));
      if (written == 0 && status[0] != status[1])
        fail($sformatf("port %0d with no write after the trigger: index %h differs from the write pointer %h", p,
                       status[1], status[0]));
      if (written == ENTRIES && !in_trigger[p] && status[0] != status[1])
        fail($sformatf("port %0d with 512 writes after the trigger: index %h differs from the write pointer %h", p,
                       status[1], status[0]));

      // Trigger entry: the last write that reached it, or the leading sample that it kept
      read_words(buf_addr(p, index, 0), 8, status, st);
      pkt = new();
      pkt.outcome = FULL;
      pkt.out_words = '{header(CMD_READ, NODE_ID, 8), buf_addr(p, index, 0)};
      foreach (status[w]) pkt.out_words.push_back(status[w]);
      pkt.out_words.push_back(st);
      begin
        logic [63:0] expect_data;
        bit known;
        known = 1;
        if (written > 0) expect_data = entry_after[p][((written - 1) / ENTRIES) * ENTRIES];
        else if (leading[p] >= ENTRIES) expect_data = entry_before[p][index];
        else known = 0;
        if (known && check.entry_from(pkt)[127:64] != expect_data)
          fail($sformatf("port %0d trigger entry %0d after %0d writes from the trigger on holds %h, expected %h", p,
                         index, written, check.entry_from(pkt)[127:64], expect_data));
      end

      // The same through the model
      check_capture_status(p);
      check_entries(p, '{index, (pointer + ENTRIES - 1) % ENTRIES});
    end
  endtask

  task automatic run_trigger_entry();
    trigger_entry_round("tag A5 on port 0", -1, '{40, 520, 3, 600, 530, 515, 700, 10},
                        '{0, 0, 1, 511, 512, 513, 511, 512}, '{1, 0, 0, 0, 0, 0, 1, 1});
    trigger_entry_round("inbound channel 5", 5, '{520, 530, 5, 515, 600, 100, 0, 50},
                        '{0, 1, 511, 512, 513, 0, 512, 3}, '{0, 0, 0, 0, 0, 0, 0, 1});
  endtask

  // ---------------------------------------------------------------------
  // Wrap every buffer; trigger with 511, 512 and 1,000 entries after it

  task automatic run_wrap();
    int leading [PORTS] = '{600, 100, 530, 600, 520, 50, 700, 10};
    int trailing [PORTS] = '{511, 512, 1000, 0, 300, 513, 1, 1000};
    int expect_over [PORTS] = '{0, 1, 1, 0, 0, 1, 0, 1};
    int left [PORTS];
    sample_set s;
    bit busy;

    begin_run();
    note("trigger on tag A5 at port 0, arm from the start");
    cfg_comparator(0, 0, '0, '0, 8'hA5, 8'hFF, 3'b001);
    cfg_rule(0, 0, '0, rule(0, 0, 1, 0, 0, 1));
    cfg_rule(0, 1, 80'h1, rule(0, 0, 0, 1, 0));
    seq_start();

    // Samples before the trigger, then the trigger cycle, then the rest
    for (int p = 0; p < PORTS; p++) left[p] = leading[p];
    busy = 1;
    while (busy) begin
      s = new();
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (left[p] > 0 && rng.chance(85)) begin
          s.valid[p] = 1;
          s.data[p] = rng.next64();
          s.tag[p] = rng.next64()[7:0];
          if (p == 0 && s.tag[p] == 8'hA5) s.tag[p] = 8'hA4;
          left[p]--;
        end
        if (left[p] > 0) busy = 1;
      end
      push_samples(s);
      if (stim_queue.size() > 8) @(negedge clk_la);
    end
    s = new();
    for (int p = 0; p < PORTS; p++) begin
      s.valid[p] = p != 4;
      s.data[p] = rng.next64();
      s.tag[p] = p == 0 ? 8'hA5 : rng.next64()[7:0];
    end
    push_samples(s);
    for (int p = 0; p < PORTS; p++) left[p] = trailing[p];
    busy = 1;
    while (busy) begin
      s = new();
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (left[p] > 0 && rng.chance(85)) begin
          s.valid[p] = 1;
          s.data[p] = rng.next64();
          s.tag[p] = rng.next64()[7:0];
          if (p == 0 && s.tag[p] == 8'hA5) s.tag[p] = 8'hA4;
          left[p]--;
        end
        if (left[p] > 0) busy = 1;
      end
      push_samples(s);
      if (stim_queue.size() > 8) @(negedge clk_la);
    end
    wait_samples_done();
    la_cycles(8);
    seq_stop();

    // Status, then entries from after the wrap and around the trigger
    check_sequencer();
    for (int p = 0; p < PORTS; p++) begin
      int list [$];
      int t, w;
      if (model.trig_overwritten(p) != expect_over[p] && !(p == 4 && model.trig_overwritten(p) < 0))
        fail($sformatf("bench model gives overwritten %0d for port %0d", model.trig_overwritten(p), p));
      if (!model.wrapped[p]) fail($sformatf("port %0d did not wrap", p));
      check_capture_status(p);
      t = model.trig_index[p];
      w = model.wr_ptr[p];
      list = '{0, 1, 2, 3, t, (t + 1) % ENTRIES, (w + ENTRIES - 1) % ENTRIES, w, ENTRIES - 1};
      note($sformatf("port %0d: write pointer %0d, trigger entry %0d, %0d entries after it", p, w, t, trailing[p]));
      check_entries(p, list);
    end

    // Trigger entries after 0, 1, 511, 512 and 513 writes, from a comparator and from an inbound channel
    run_trigger_entry();
  endtask

  // ---------------------------------------------------------------------
  // Random configurations of comparators, matrix and sequencer

  // Events of enabled comparators, so that random masks select events that happen
  function automatic logic [79:0] live_events(int bits);
    int live [$];
    logic [79:0] m;
    for (int e = 0; e < 64; e++) if (model.cmp_control[e / 8][e % 8][0]) live.push_back(e);
    m = '0;
    for (int i = 0; i < bits; i++) m[live.size() == 0 || rng.chance(10) ? rng.below(80) : live[rng.below(live.size())]] = 1;
    return m;
  endfunction

  function automatic void random_rules();
    for (int st = 0; st < 4; st++) begin
      int used_counter;
      used_counter = -1;
      for (int r = 0; r < 2; r++) begin
        logic [79:0] mask;
        logic [15:0] w;
        bit all_mode;
        all_mode = rng.chance(20);
        mask = live_events(all_mode ? rng.range(1, 2) : rng.range(1, 3));
        // Stop only from the later states, so that most runs go through several states first
        w = rule(rng.below(4), rng.chance(60), rng.chance(40), rng.chance(15), st >= 2 && rng.chance(8), all_mode,
                 rng.chance(25), rng.below(4));
        if (rng.chance(60)) begin
          int sel;
          sel = rng.below(4);
          if (sel == used_counter) sel = (sel + 1) % 4;
          w[13:12] = 2'(sel);
          w[RW_INC] = rng.chance(80);
          w[RW_CLEAR] = rng.chance(25);
          if (w[RW_INC]) used_counter = sel;
        end
        if (rng.chance(8)) w[RW_ENABLE] = 0;
        // A rule that needs no event may only arm, because the cycles around START and STOP are not counted
        if (st == 0 && r == 0 && rng.chance(40)) begin
          mask = '0;
          w = rule(0, 0, 1, 0, 0, 1, rng.chance(30), rng.below(4));
        end
        cfg_rule(st, r, mask, w);
      end
    end
  endfunction

  task automatic run_sequencer();
    int rounds;
    rounds = 3;
    begin_run();
    for (int p = 0; p < PORTS; p++) begin
      random_comparator(p, rng.below(CMPS));
      random_comparator(p, rng.below(CMPS));
    end
    for (int round = 0; round < rounds; round++) begin
      int cycles;
      note($sformatf("round %0d: new random configuration", round));
      set_partners_cycles(rng.range(1, 6));
      if (round > 0) for (int i = 0; i < 3; i++) random_comparator(rng.below(PORTS), rng.below(CMPS));
      for (int i = 0; i < 4; i++) cfg_matrix(rng.below(CHANNELS), live_events(rng.range(1, 3)));
      random_rules();
      for (int i = 0; i < 4; i++) if (round == 0 || rng.chance(50)) cfg_limit(i, rng.range(0, 4));
      cfg(cap_addr(rng.below(PORTS), 3), {15'b0, rng.chance(60)});
      wait_channels_idle();
      chan_model_start();
      seq_start();

      cycles = rng.range(300, 500);
      note($sformatf("round %0d: %0d cycles of random samples", round, cycles));
      stim_valid_percent = rng.range(30, 90);
      stim_mode = STIM_RANDOM;
      la_cycles(cycles);
      stim_mode = STIM_IDLE;
      la_cycles(8);
      seq_stop();
      check_sequencer();
      note($sformatf("round %0d: %0d cycles with events, status %h, counters %0d %0d %0d %0d", round, event_cycles,
                     model.seq_status(), model.count[0], model.count[1], model.count[2], model.count[3]));
      for (int p = 0; p < PORTS; p++) begin
        int list [$];
        int w;
        check_capture_status(p);
        w = model.wr_ptr[p];
        list = '{0, (w + ENTRIES - 1) % ENTRIES};
        if (model.trig_valid[p]) list.push_back(model.trig_index[p]);
        check_entries(p, list);
      end
      wait_channels_idle();
      chan_model_on = 0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Ring framing, pass-through, status words, buffer busy, DR-4

  localparam logic [15:0] SENTINEL_A = 16'h0070;
  localparam logic [15:0] SENTINEL_B = 16'h03F0;

  // Build a packet whose words from position j on form a well-formed write to a sentinel
  function automatic void plant_tail(ref logic [15:0] words [$], input int j);
    int rest;
    rest = words.size() - j;
    if (j < 2 || rest < 4) return;
    words[j] = header(CMD_WRITE, NODE_ID, rest - 3);
    words[j + 1] = SENTINEL_A;
    for (int i = j + 2; i < words.size(); i++) words[i] = 16'hBAD0 + 16'(i);
  endfunction

  task automatic check_sentinels();
    reg_check(SENTINEL_A);
    reg_check(SENTINEL_B);
  endtask

  // Random accesses across the whole map, with multi-word reads and errors
  task automatic random_register_traffic(int count);
    logic [15:0] holes [$] = '{16'h000A, 16'h004F, 16'h0405, 16'h0407, 16'h0482, 16'h0487, 16'h0498,
                               16'h04A6, 16'h04DF, 16'h04E0, 16'h04FF, 16'h0504, 16'h0507, 16'h0540,
                               16'h1000, 16'h7FFF};
    logic [15:0] read_only [$] = '{SEQ_STATUS, 16'h0490, 16'h0497, 16'h0500, 16'h0501, 16'h0502,
                                   16'h053A, 16'h8000, 16'hFFFF};
    for (int i = 0; i < count; i++) begin
      logic [15:0] a;
      case (rng.below(10))
        0: a = cmp_addr(rng.below(PORTS), rng.below(CMPS), rng.below(10));
        1: a = mat_addr(rng.below(CHANNELS), rng.below(5));
        2: a = limit_addr(rng.below(4), rng.below(2));
        3: a = rule_addr(rng.below(4), rng.below(2), rng.below(6));
        4: a = cap_addr(rng.below(PORTS), 3);
        5: a = holes[rng.below(holes.size())];
        6: a = read_only[rng.below(read_only.size())];
        7: a = cmp_addr(rng.below(PORTS), rng.below(CMPS), 0);
        8: a = rule_addr(rng.below(4), rng.below(2), 5);
        default: a = mat_addr(rng.below(CHANNELS), 0);
      endcase
      if (rng.chance(50)) begin
        logic [15:0] d;
        d = rng.next64()[15:0];
        if (a >= 16'h04A0 && a < 16'h04E0 && a[2:0] == 5) d[14] = 0;
        reg_write(a, '{d});
      end else begin
        reg_check(a, rng.range(1, 8));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // DR-15: short reads after a cut read packet

  localparam logic [15:0] CUT_FROM = 16'h0008;

  // Give the cut packet's range and the followers' addresses values that differ from each other
  task automatic fill_cut_range();
    logic [15:0] words [$];
    for (int c = 0; c < 3; c++) begin
      words.delete();
      for (int w = 0; w < 8; w++) words.push_back(16'hA000 + 16'(c * 16 + w));
      cfg_post(cmp_addr(0, c, 0), words);
      cfg_post(cmp_addr(0, c, 8), '{16'hA008 + 16'(c * 16), 16'h0000});
    end
    for (int k = 0; k < 2; k++) begin
      words.delete();
      for (int w = 0; w < 5; w++) words.push_back(16'hB000 + 16'(k * 16 + w));
      cfg_post(mat_addr(k, 0), words);
    end
    flush();
  endtask

  // Judge one follower; returns 1 when its status flags the data as not to be trusted
  function automatic bit judge_follower(ring_packet pkt, logic [15:0] a, int n, string label);
    logic [15:0] expect_status, value, st, care;
    if (pkt.outcome != FULL) begin
      fail($sformatf("%s: read of %h did not come back whole", label, a));
      return 0;
    end
    expect_status = ST_DONE;
    for (int i = 0; i < n; i++) begin
      check.mirror_read(a + 16'(i), value, st, care);
      expect_status |= st;
    end
    st = check.packet_status(pkt);

    // Only bit 3 may be added to the status that the addresses give
    if (st != expect_status && st != (expect_status | ST_NOT_READY)) begin
      fail($sformatf("%s: read of %h (%0d words) answered status %h, expected %h or %h", label, a, n, st,
                     expect_status, expect_status | ST_NOT_READY));
      return 1;
    end
    if (st != ST_DONE) return 1;

    // Data under a clean status must be the data of this packet's own addresses
    for (int i = 0; i < n; i++) begin
      check.mirror_read(a + 16'(i), value, st, care);
      if (((pkt.out_words[2 + i] ^ value) & care) != 0)
        fail($sformatf("%s: read of %h returned %h with status 0001, expected %h", label, a + 16'(i),
                       pkt.out_words[2 + i], value));
    end
    return 0;
  endfunction

  // Send a long read cut after some of its slots, then short reads back to back behind it
  task automatic cut_read_step(int kept, int pause);
    ring_packet cut;
    ring_packet followers [$];
    logic [15:0] words [$];
    logic [15:0] targets [$];
    int sizes [$];
    int flagged;
    string statuses;

    targets = '{SEQ_STATUS, SEQ_STATUS, SEQ_STATUS, mat_addr(0, 0), mat_addr(0, 0), mat_addr(0, 1), mat_addr(0, 4),
                mat_addr(1, 0)};
    sizes = '{1, 1, 1, 1, 1, 1, 1, 3};
    words = '{header(CMD_READ, NODE_ID, 255), CUT_FROM};
    for (int j = 0; j < kept; j++) words.push_back(16'h0000);

    ring.wait_idle();
    ring_cycles(4);
    cut = ring.post(words, pause);
    foreach (targets[i]) followers.push_back(post_read(targets[i], sizes[i]));
    ring.wait_done(cut);
    if (cut.outcome != FULL) fail($sformatf("the cut read (%0d slots) did not pass the node whole", kept));

    // Judge every follower as it comes back
    flagged = 0;
    statuses = "";
    foreach (followers[i]) begin
      ring.wait_done(followers[i]);
      flagged += judge_follower(followers[i], targets[i], sizes[i],
                                $sformatf("cut after %0d slots, %0d idle cycles, follower %0d", kept, pause, i + 1));
      statuses = {statuses, $sformatf(" %h", followers[i].outcome == FULL ? check.packet_status(followers[i]) : 16'h0)};
    end
    note($sformatf("read of 255 from %h cut after %0d slots, followers %0d idle cycles later answered%s (%0d flagged)",
                   CUT_FROM, kept, pause, statuses, flagged));

    // Once the node is quiet a single read must come back clean
    ring.wait_idle();
    ring_cycles(24);
    reg_check(mat_addr(0, 3));
  endtask

  // ---------------------------------------------------------------------
  // DR-24: a packet one or two idle cycles behind a header cut after one word

  // Send a lone header for this node and, pause idle cycles behind it, a read or a write, then compare every
  // word that comes back. One idle cycle behind, a read answers with bit 3, each reply one slot early and 0
  // in its last slot. A write there, and any packet further behind, is served normally.
  task automatic cut_header_step(logic [3:0] cut_command, bit is_write, int n, int pause, int lead);
    ring_packet cut, follower;
    logic [15:0] a, value, st, care, expect_status;
    logic [15:0] data [$], expect_words [$];
    string sent, expected, got, label;
    bit wrong;

    a = is_write ? mat_addr(1, 2) : mat_addr(0, 0);
    if (is_write) label = $sformatf("write of %0d to %h", n, a);
    else label = $sformatf("read of %0d from %h", n, a);
    if (pause == 1) label = {label, " one idle cycle behind a cut "};
    else label = {label, $sformatf(" %0d idle cycles behind a cut ", pause)};
    if (cut_command == CMD_WRITE) label = {label, "write header"};
    else label = {label, "read header"};

    // Expected reply, from the mirror before a write changes it
    if (is_write) begin
      expect_words = '{header(CMD_WRITE, NODE_ID, n), a};
      for (int i = 0; i < n; i++) begin
        check.mirror_read(a + 16'(i), value, st, care);
        data.push_back(~value);
        expect_words.push_back(~value);
      end
    end else begin
      expect_words = '{header(CMD_READ, NODE_ID, n), a};
      expect_status = pause == 1 ? ST_DONE | ST_NOT_READY : ST_DONE;
      for (int i = 0; i < n; i++) begin
        check.mirror_read(a + 16'(i), value, st, care);
        expect_status |= st;
        check.mirror_read(a + 16'(pause == 1 ? i + 1 : i), value, st, care);
        expect_words.push_back(pause == 1 && i == n - 1 ? 16'h0000 : value);
      end
    end

    ring.wait_idle();
    ring_cycles(lead);
    cut = ring.post('{header(cut_command, NODE_ID, 1)}, pause);
    if (is_write) begin
      expect_words.push_back(check.write_expectation(a, data));
      follower = post_write(a, data);
    end else begin
      expect_words.push_back(expect_status);
      follower = post_read(a, n);
    end
    ring.wait_done(cut);
    ring.wait_done(follower);

    if (cut.outcome != FULL || cut.out_words.size() != 1 || cut.out_words[0] != cut.words[0])
      fail($sformatf("DR-24: %s: the cut header did not pass as one word", label));
    if (follower.start - cut.start != 1 + pause)
      fail($sformatf("DR-24: %s: it started %0d ring cycles after the cut header", label, follower.start - cut.start));

    // Every word of the reply
    wrong = follower.outcome != FULL || follower.out_words.size() != expect_words.size();
    sent = "";
    expected = "";
    got = "";
    foreach (expect_words[i]) begin
      sent = {sent, $sformatf(" %h", follower.words[i])};
      expected = {expected, $sformatf(" %h", expect_words[i])};
      if (i < follower.out_words.size()) begin
        got = {got, $sformatf(" %h", follower.out_words[i])};
        if (follower.out_words[i] !== expect_words[i]) wrong = 1;
      end
    end
    if (wrong)
      fail($sformatf("DR-24: %s: sent%s, came back %s%s, expected%s", label, sent, follower.outcome.name(), got,
                     expected));
    note($sformatf("%s: sent%s, came back%s", label, sent, got));
  endtask

  // ---------------------------------------------------------------------
  // DR-21: a buffer read right behind a STOP packet

  // Capture, then send STOP and a read of the last entries with only the idle cycle that ends a packet
  // between them. The read's accesses follow the STOP, so it answers without the busy bit and sees the run.
  task automatic stop_read_step(int p, int entries);
    ring_packet stop, read;
    logic [15:0] expect_status, status;
    int first;

    seq_start();
    stim_valid_percent = 70;
    stim_mode = STIM_RANDOM;
    la_cycles(300);
    stim_mode = STIM_IDLE;
    la_cycles(8);
    ring.wait_idle();

    expect_status = check.write_expectation(SEQ_CTRL, '{SEQ_STOP});
    first = model.wr_ptr[p] >= entries ? model.wr_ptr[p] - entries : 0;
    stop = post_write(SEQ_CTRL, '{SEQ_STOP});
    read = post_read(buf_addr(p, first, 0), 8 * entries);
    ring.wait_done(stop);
    void'(check.write_result(stop, SEQ_CTRL, 1, expect_status));
    ring.wait_done(read);
    if (read.start - stop.start != 5)
      fail($sformatf("the read started %0d ring cycles after the STOP, not right behind it", read.start - stop.start));
    if (read.outcome != FULL) begin
      fail($sformatf("read of %0d entries behind STOP came back %s", entries, read.outcome.name()));
      return;
    end

    // Bit 3 is allowed behind an unanswered packet; those entries are read again
    status = check.packet_status(read);
    note($sformatf("STOP answered %h, the read of entries %0d to %0d of port %0d right behind it %h", check.packet_status(stop),
                   first, first + entries - 1, p, status));
    if (status == (ST_DONE | ST_NOT_READY)) begin
      int list [$];
      late_reads++;
      for (int i = 0; i < entries; i++) list.push_back(first + i);
      ring_cycles(24);
      check_entries(p, list);
    end else if (status != ST_DONE) begin
      fail($sformatf("read of %0d entries right behind STOP answered %h, expected 0001", entries, status));
    end else begin
      for (int i = 0; i < entries; i++) begin
        ring_packet part;
        part = new();
        part.outcome = FULL;
        part.out_words = '{header(CMD_READ, NODE_ID, 8), buf_addr(p, first + i, 0)};
        for (int w = 0; w < 8; w++) part.out_words.push_back(read.out_words[2 + 8 * i + w]);
        part.out_words.push_back(status);
        check.check_entry(p, first + i, part);
      end
    end
    check_capture_status(p);
  endtask

  // ---------------------------------------------------------------------
  // DR-16: rst_ring_n just after the run of an eight-word write

  task automatic write_reset_step(real after_ns);
    ring_packet pkt;
    logic [15:0] a, value, st, care;
    logic [15:0] old [8];
    logic [15:0] data [$];
    logic [15:0] words_read [$];
    int made;
    bit old_seen;
    string pattern;

    a = cmp_addr(5, 2, 0);
    for (int w = 0; w < 8; w++) begin
      check.mirror_read(a + 16'(w), old[w], st, care);
      value = 16'hE000 + 16'($rtoi(after_ns) * 16 + w);
      if (value == old[w]) value = ~value;
      data.push_back(value);
    end

    // Assert rst_ring_n a set time after ring_in_valid falls at the end of the run. At 5, 15 and 25 ns
    // the pin falls with a rising clk_ring edge, so either that edge or the next is the first to see it.
    ring.wait_idle();
    @(negedge clk_ring);
    pkt = post_write(a, data);
    @(negedge ring_in_valid);
    #(after_ns);
    rst_ring_n = 0;
    #320.0;
    rst_ring_n = 1;
    ring.wait_done(pkt);
    ring_cycles(4);
    wait_ready();

    // Every word is old or new, and the new words form a leading part in address order
    read_words(a, 8, words_read, st);
    made = 0;
    old_seen = 0;
    pattern = "";
    for (int w = 0; w < 8; w++) begin
      if (words_read[w] == data[w]) begin
        pattern = {pattern, "n"};
        if (old_seen)
          fail($sformatf("reset %.1f ns after the write: word %0d was made after an unmade word", after_ns, w));
        else
          made++;
      end else if (words_read[w] == old[w]) begin
        pattern = {pattern, "o"};
        old_seen = 1;
      end else begin
        pattern = {pattern, "x"};
        fail($sformatf("reset %.1f ns after the write: word %0d holds %h, neither %h nor %h", after_ns, w,
                       words_read[w], old[w], data[w]));
      end
      void'(check.mirror_write(a + 16'(w), words_read[w]));
    end
    if (st != ST_DONE) fail($sformatf("reset %.1f ns after the write: the read-back answered %h", after_ns, st));
    if (pkt.outcome == FULL && check.packet_status(pkt) == ST_DONE && made != 8)
      fail($sformatf("reset %.1f ns after the write: status 0001 came back, but %0d of 8 words were made", after_ns,
                     made));
    note($sformatf("reset %.1f ns after an eight-word write: packet %s, words %s, %0d made", after_ns,
                   pkt.outcome.name(), pattern, made));
  endtask

  task automatic run_ring();
    ring_packet pkt;
    logic [15:0] words [$];
    logic [15:0] v, st;
    int pauses [$] = '{1, 8, 40};

    begin_run();

    // Packets for other nodes and other commands pass unchanged
    note("packets for other nodes and commands");
    for (int i = 0; i < 24; i++) begin
      int n;
      logic [3:0] node, command;
      node = 4'(rng.range(1, 15));
      command = 4'(rng.below(16));
      if (i % 4 == 3) begin
        node = NODE_ID;
        command = rng.chance(50) ? 4'h0 : 4'(rng.range(3, 15));
      end
      n = rng.range(1, 9);
      words.delete();
      words.push_back(header(command, node, n));
      words.push_back(cmp_addr(0, 0, 0));
      for (int j = 0; j < n + 1; j++) words.push_back(junk());
      pkt = ring.post(words, rng.range(1, 3));
    end
    ring.wait_idle();
    check_sentinels();

    // Status words, filled slots and address errors
    note("register traffic with errors");
    cfg(SENTINEL_A, 16'h1234);
    cfg(SENTINEL_B, 16'h5678);
    random_register_traffic(30);
    reg_write(cmp_addr(1, 1, 0), '{16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555, 16'h6666, 16'h7777,
                                   16'h8888, 16'h9999});
    reg_check(cmp_addr(1, 1, 0), 8);
    reg_check(cmp_addr(1, 1, 8), 4);
    reg_check(16'h0486, 4);

    // Runs that do not match their header are passed on and not acted on
    note("runs that do not match their header length");
    for (int n = 1; n <= 3; n++) begin
      for (int extra = -2; extra <= 2; extra++) begin
        if (extra == 0) continue;
        words.delete();
        words.push_back(header(CMD_WRITE, NODE_ID, n));
        words.push_back(SENTINEL_B);
        for (int j = 0; j < n + 1 + extra; j++) words.push_back(16'hDEAD);
        ring.transfer(words, pkt);
        words.delete();
        words.push_back(header(CMD_READ, NODE_ID, n));
        words.push_back(SENTINEL_B);
        for (int j = 0; j < n + 1 + extra; j++) words.push_back(16'hDEAD);
        ring.transfer(words, pkt);
      end
    end
    check_sentinels();

    // Buffer reads while capture runs answer busy and leave capture alone
    note("buffer reads during capture");
    random_comparator(2, 0);
    cfg_rule(0, 0, '0, rule(0, 0, 1, 0, 0, 1));
    seq_start();
    stim_valid_percent = 70;
    stim_mode = STIM_RANDOM;
    for (int p = 0; p < PORTS; p++) reg_check(buf_addr(p, rng.below(ENTRIES), 0), rng.range(1, 8));
    stim_mode = STIM_IDLE;
    la_cycles(8);
    seq_stop();
    for (int p = 0; p < PORTS; p += 3) begin
      check_capture_status(p);
      check_entries(p, '{0, (model.wr_ptr[p] + ENTRIES - 1) % ENTRIES});
    end

    // Buffer reads of one, two and four entries right behind STOP
    note("buffer reads right behind a STOP packet (DR-21)");
    stop_read_step(1, 1);
    stop_read_step(4, 2);
    stop_read_step(7, 4);

    // rst_ring_n asserted at each word of one packet and released at each word of the next
    note("rst_ring_n at every word position of write and read packets");
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 15; step++) begin
        ring_packet cut, late;
        logic [15:0] first [$], second [$], words_read [$];
        int assert_at, release_at, n, post_at, wait_to;
        n = 4;
        assert_at = step < 12 ? step - 1 : step - 10;
        release_at = step - 8;
        first.delete();
        first.push_back(header(kind == 0 ? CMD_WRITE : CMD_READ, NODE_ID, n));
        first.push_back(cmp_addr(3, 3, 0));
        for (int j = 0; j < n + 1; j++) first.push_back(16'hC000 + 16'(step * 16 + j));
        second = first;
        second[1] = cmp_addr(3, 4, 0);
        plant_tail(second, release_at + 3);

        // Assert while word assert_at of the first packet is on ring_in
        ring.wait_idle();
        @(negedge clk_ring);
        cut = ring.post(first);
        repeat (1 + assert_at) @(negedge clk_ring);
        rst_ring_n = 0;

        // Release 32 cycles later, while word release_at of the second packet is on ring_in
        post_at = 32 - release_at - 1;
        wait_to = post_at > 32 ? post_at : 32;
        for (int t = 1; t <= wait_to; t++) begin
          @(negedge clk_ring);
          if (t == post_at) late = ring.post(second);
          if (t == 32) rst_ring_n = 1;
        end
        ring.wait_done(cut);
        ring.wait_done(late);
        note($sformatf("%s packet: reset at word %0d leaves %0d of %0d words; released at word %0d, next packet %0d of %0d",
                       kind == 0 ? "write" : "read", assert_at, cut.out_words.size(), first.size(), release_at,
                       late.out_words.size(), second.size()));
        ring_cycles(4);
        wait_ready();

        // A write cut before its run ended is not made; a later cut leaves each word old or new
        read_words(cmp_addr(3, 3, 0), n, words_read, st);
        for (int w = 0; w < n; w++) begin
          v = words_read[w];
          if (kind == 0 && v != model.cmp_value[3][3][16*w +: 16] && v != first[2 + w])
            fail($sformatf("step %0d: word %0d of the cut write holds %h", step, w, v));
          if (kind == 0 && assert_at <= n && v != model.cmp_value[3][3][16*w +: 16])
            fail($sformatf("step %0d: a write cut at word %0d was made", step, assert_at));
          if (kind == 0) model.cmp_value[3][3][16*w +: 16] = v;
        end

        // The second packet is dropped whole, or served whole when it starts late enough
        if (late.outcome == FULL && kind == 0 && check.packet_status(late)[0])
          for (int w = 0; w < n; w++) model.cmp_value[3][4][16*w +: 16] = second[2 + w];
        if (release_at < -6 && late.outcome != FULL)
          fail($sformatf("step %0d: a packet that started %0d cycles after the reset was dropped", step, -release_at));
        reg_check(cmp_addr(3, 4, 0), 4);
        reg_check(SENTINEL_A);
      end
    end

    // A read of 255 words cut short, then short reads to this node
    note("short reads after a cut read packet (DR-15)");
    fill_cut_range();
    foreach (pauses[i])
      for (int kept = 0; kept < 3; kept++) cut_read_step(kept, pauses[i]);

    // Reads and a write one idle cycle behind a header cut after one word, and a read two idle cycles behind
    note("packets behind a header cut after one word (DR-24)");
    for (int lead = 4; lead < 6; lead++) begin
      cut_header_step(lead == 4 ? CMD_READ : CMD_WRITE, 0, 1, 1, lead);
      cut_header_step(lead == 4 ? CMD_READ : CMD_WRITE, 0, 2, 1, lead);
    end
    cut_header_step(CMD_READ, 1, 1, 1, 4);
    reg_check(mat_addr(1, 2));
    cut_header_step(CMD_READ, 0, 2, 2, 4);

    // rst_ring_n soon after a committed eight-word write
    note("rst_ring_n after the run of an eight-word write (DR-16)");
    for (int k = 1; k <= 6; k++) write_reset_step(5.0 * k);
    reg_check(SENTINEL_A);
  endtask

  // ---------------------------------------------------------------------
  // Reset runs

  // Configure a little of everything, remembered by the mirror
  int configured [$];

  function automatic void configure_some();
    configured.delete();
    for (int p = 0; p < PORTS; p += 3) begin
      configured.push_back(p * CMPS + rng.below(CMPS));
      random_comparator(p, configured[configured.size() - 1] % CMPS);
    end
    for (int k = 0; k < CHANNELS; k += 5) cfg_matrix(k, sparse_events(2));
    cfg_rule(0, 0, '0, rule(0, 0, 1, 0, 0, 1));
    cfg_rule(0, 1, sparse_events(3), rule(1, 1, 0, 0, 0, 0, 0, 0, 1, 0, 1));
    cfg_rule(1, 0, sparse_events(2), rule(0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 2));
    cfg_limit(2, 32'h0001_0003);
    cfg_post(cap_addr(6, 3), '{16'h0000});
  endfunction

  task automatic check_configuration();
    foreach (configured[i]) begin
      reg_check(cmp_addr(configured[i] / CMPS, configured[i] % CMPS, 0), 8);
      reg_check(cmp_addr(configured[i] / CMPS, configured[i] % CMPS, 8), 2);
    end
    for (int k = 0; k < CHANNELS; k += 5) reg_check(mat_addr(k, 0), 5);
    reg_check(rule_addr(0, 0, 0), 6);
    reg_check(rule_addr(0, 1, 0), 6);
    reg_check(rule_addr(1, 0, 0), 6);
    reg_check(limit_addr(0, 0), 8);
    for (int p = 0; p < PORTS; p++) reg_check(cap_addr(p, 3));
  endtask

  // Background reads whose answers are judged by when they passed the node
  bit traffic_on = 0;
  int traffic_in_reset = 0;
  int traffic_done = 0;
  realtime la_reset_start = -1;

  task automatic ring_traffic();
    while (traffic_on) begin
      ring_packet pkt;
      realtime sent;
      logic [15:0] st;
      sent = $realtime;
      pkt = post_read(SENTINEL_A, 1);
      ring.wait_done(pkt);
      if (pkt.outcome != FULL) begin
        fail("a read during rst_la_n did not come back whole");
        continue;
      end
      st = check.packet_status(pkt);
      if (st[4]) traffic_in_reset++;
      else traffic_done++;
      if (la_reset_start < 0) begin
        if (st != ST_DONE || pkt.out_words[2] != 16'hA5A5)
          fail($sformatf("a read before rst_la_n came back %h with status %h", pkt.out_words[2], st));
      end else if (sent > la_reset_start + 60.0) begin
        // A packet that passed the node well inside the clk_la reset says so and returns 0
        if (st != (ST_DONE | ST_LA_RESET) || pkt.out_words[2] != 0)
          fail($sformatf("a read during rst_la_n came back %h with status %h", pkt.out_words[2], st));
      end else begin
        // A packet under way when the reset came carries done, bit 3 or bit 4
        if (!(st == ST_DONE && pkt.out_words[2] == 16'hA5A5) && !(st == (ST_DONE | ST_NOT_READY) && pkt.out_words[2] == 0) &&
            st != (ST_DONE | ST_LA_RESET))
          fail($sformatf("a read cut by rst_la_n came back %h with status %h", pkt.out_words[2], st));
      end
    end
  endtask

  // Post a write so that its header reaches ring_in at the first clk_ring edge after the release
  task automatic release_with_write(bit la, logic [15:0] a, logic [15:0] d, output ring_packet pkt,
                                    output longint release_edge);
    @(negedge clk_ring);
    pkt = post_write(a, '{d});
    @(posedge clk_ring);
    #2.0;
    if (la) rst_la_n = 1;
    else rst_ring_n = 1;
    release_edge = la_edge;
  endtask

  // Judge the first write after a reset by its status, then read what it left
  task automatic check_first_write(bit la, ring_packet pkt, logic [15:0] a, logic [15:0] old, logic [15:0] d);
    logic [15:0] v, st;
    ring.wait_done(pkt);
    ring_cycles(4);
    wait_ready();
    reg_read(a, v, st);
    if (pkt.outcome == FULL && check.packet_status(pkt) == ST_DONE) begin
      if (v != d) fail($sformatf("the first write after the reset answered done, but %h holds %h", a, v));
    end else if (pkt.outcome == FULL && check.packet_status(pkt) == (ST_DONE | ST_LA_RESET) && la) begin
      if (v != old) fail($sformatf("the first write after the reset answered in-reset, but %h holds %h", a, v));
    end else if (pkt.outcome == DROPPED && !la) begin
      if (v != old) fail($sformatf("the first write after the reset was dropped, but %h holds %h", a, v));
    end else begin
      fail($sformatf("the first write after the reset came back %s with status %h", pkt.outcome.name(),
                     pkt.outcome == FULL ? check.packet_status(pkt) : 16'h0));
    end
    note($sformatf("first write after the reset: %s, status %h", pkt.outcome.name(),
                   pkt.outcome == FULL ? check.packet_status(pkt) : 16'h0));
    void'(check.mirror_write(a, v));
  endtask

  // Capture a short run and return the timestamp offset against the bench's edge count
  task automatic short_capture(output longint offset);
    configure_some();
    chan_model_start();
    seq_start();
    stim_valid_percent = 50;
    stim_mode = STIM_BUSY;
    la_cycles(200);
    stim_mode = STIM_IDLE;
    la_cycles(8);
    seq_stop();
    for (int p = 0; p < PORTS; p += 2) begin
      check_capture_status(p);
      check_entries(p, '{0, (model.wr_ptr[p] + ENTRIES - 1) % ENTRIES});
    end
    offset = check.ts0;
    if (!check.ts0_known) fail("no entry was read back to fix the timestamp");
  endtask

  task automatic run_reset_la();
    ring_packet first;
    longint release_edge [2], offset [2];

    begin_run();
    note("configure, start a run and keep samples and ring reads going");
    configure_some();
    cfg(SENTINEL_A, 16'hA5A5);
    cfg(SENTINEL_B, 16'h1234);
    chan_model_start();
    seq_start();
    stim_valid_percent = 60;
    stim_mode = STIM_BUSY;
    traffic_on = 1;
    fork
      ring_traffic();
    join_none
    la_cycles(700);

    // Reset clk_la alone in the middle of the traffic, with every port valid around the release
    note("rst_la_n alone during capture and ring traffic");
    @(posedge clk_la);
    #(0.1 + rng.below(500) / 1000.0);
    chan_model_on = 0;
    rst_la_n = 0;
    la_reset_start = $realtime;
    model.reset_la();
    check.ts0_known = 0;
    stim_valid_percent = 100;
    #330.0;
    traffic_on = 0;
    ring.wait_idle();
    release_with_write(1, SENTINEL_B, 16'h4321, first, release_edge[0]);
    ring_cycles(10);
    stim_valid_percent = 60;
    note($sformatf("%0d reads answered in reset, %0d answered", traffic_in_reset, traffic_done));
    if (traffic_in_reset == 0) fail("no read was answered with the in-reset status");
    check_first_write(1, first, SENTINEL_B, 16'h0000, 16'h4321);
    stim_mode = STIM_IDLE;
    la_cycles(4);

    // Configuration, sequencer and capture are cleared
    note("configuration, run status and capture pointers after the reset");
    check_configuration();
    check_sequencer();
    for (int p = 0; p < PORTS; p++) check_capture_status(p);
    reg_check(SENTINEL_A);

    // Capture works again; a second reset restarts the timestamp from the same value
    wait_channels_idle();
    short_capture(offset[0]);
    note("rst_la_n alone for the minimum length");
    chan_model_on = 0;
    @(posedge clk_la);
    #(0.1 + rng.below(500) / 1000.0);
    rst_la_n = 0;
    model.reset_la();
    check.ts0_known = 0;
    #310.0;
    release_with_write(1, SENTINEL_B, 16'h5678, first, release_edge[1]);
    check_first_write(1, first, SENTINEL_B, 16'h0000, 16'h5678);
    wait_channels_idle();
    short_capture(offset[1]);
    offset[0] += release_edge[0];
    offset[1] += release_edge[1];
    note($sformatf("timestamp offsets from the release: %0d and %0d", offset[0], offset[1]));
    if (offset[0] - offset[1] > 1 || offset[1] - offset[0] > 1)
      fail($sformatf("the timestamp restarted from %0d after one reset and %0d after the other", offset[0], offset[1]));
    la_reset_start = -1;
  endtask

  task automatic run_reset_ring();
    ring_packet in_flight [$];
    ring_packet first;
    longint release_edge;

    begin_run();
    note("configure, start a run and keep samples going");
    configure_some();
    cfg(SENTINEL_A, 16'h5A5A);
    cfg(SENTINEL_B, 16'h1234);
    chan_model_start();
    seq_start();
    stim_valid_percent = 60;
    stim_mode = STIM_BUSY;
    la_cycles(400);

    // Reset the ring alone with packets in flight
    note("rst_ring_n alone during capture with packets in flight");
    for (int i = 0; i < 4; i++) in_flight.push_back(post_read(SENTINEL_A, rng.range(1, 4)));
    ring_cycles(rng.range(3, 12));
    #(rng.below(9000) / 1000.0);
    rst_ring_n = 0;
    #330.0;
    release_with_write(0, SENTINEL_B, 16'h4321, first, release_edge);
    foreach (in_flight[i]) ring.wait_done(in_flight[i]);
    check_first_write(0, first, SENTINEL_B, 16'h1234, 16'h4321);

    // Configuration unchanged, capture and triggering carried on
    note("configuration and capture after the ring reset");
    reg_check(SENTINEL_A);
    check_configuration();
    reg_check(SEQ_STATUS);
    la_cycles(200);
    stim_mode = STIM_IDLE;
    la_cycles(8);
    seq_stop();
    check_sequencer();
    for (int p = 0; p < PORTS; p++) begin
      check_capture_status(p);
      check_entries(p, '{0, 100, 200, 300, 400, (model.wr_ptr[p] + ENTRIES - 1) % ENTRIES});
    end
    wait_channels_idle();
  endtask

  // Both resets at their minimum length from a random start, alone and together
  task automatic min_reset(bit la, bit ring_side);
    chan_model_on = 0;
    @(posedge clk_ring);
    #(rng.below(9000) / 1000.0);
    if (la) begin
      model.reset_la();
      check.ts0_known = 0;
    end
    hold_resets(la, ring_side, 320.0);
    ring_cycles(2);
    wait_ready();
  endtask

  // Quick check that triggering works: one comparator to one channel
  task automatic trigger_check();
    sample_set s;
    int p, c, k;
    p = rng.below(PORTS);
    c = rng.below(CMPS);
    k = rng.below(CHANNELS);
    reg_write(cmp_addr(p, c, 8), '{{8'hFF, 8'h3C}, 16'h0001});
    cfg_matrix(k, 80'h1 << (p * 8 + c));
    wait_channels_idle();
    chan_model_start();
    clear_rises();
    s = new();
    s.valid[p] = 1;
    s.tag[p] = 8'h3C;
    s.data[p] = rng.next64();
    push_samples(s);
    wait_samples_done();
    la_cycles(10);
    if (rise_edge[k].size() != 1 || rise_edge[k][0] - (s.capture_edge - 1) != 5)
      fail($sformatf("port %0d comparator %0d did not raise channel %0d five edges later", p, c, k));
    wait_channels_idle();
  endtask

  task automatic check_outputs_reset(string when);
    if (chan_out_req !== 16'h0) fail($sformatf("%s: chan_out_req is %h", when, chan_out_req));
    if (chan_in_ack !== 16'h0) fail($sformatf("%s: chan_in_ack is %h", when, chan_in_ack));
    if (ring_out_valid !== 1'b0) fail($sformatf("%s: ring_out_valid is %b", when, ring_out_valid));
  endtask

  task automatic run_reset_min();
    // Both resets from time 0 for exactly the minimum length, from whatever the registers held
    note("both resets for 320 ns from the random start state");
    rst_la_n = 0;
    rst_ring_n = 0;
    #300.0;
    check_outputs_reset("during the first reset");
    #20.0;
    rst_la_n = 1;
    rst_ring_n = 1;
    la_cycles(2);
    check_outputs_reset("after the first reset");
    ring_cycles(2);
    wait_ready();
    partners.checking = 1;
    check_configuration();
    check_sequencer();
    for (int p = 0; p < PORTS; p++) check_capture_status(p);
    trigger_check();

    // Each reset alone and both together at the minimum length, mid-capture
    for (int round = 0; round < 3; round++) begin
      bit la, ring_side;
      la = round != 1;
      ring_side = round != 0;
      note($sformatf("%s for 320 ns during capture", la && ring_side ? "both resets" : la ? "rst_la_n" : "rst_ring_n"));
      configure_some();
      cfg(SENTINEL_A, 16'(round + 16'h7700));
      chan_model_start();
      seq_start();
      stim_valid_percent = 100;
      stim_mode = STIM_BUSY;
      la_cycles(200);
      min_reset(la, ring_side);
      stim_mode = STIM_IDLE;
      la_cycles(8);
      reg_check(SENTINEL_A);
      check_configuration();
      if (!la) begin
        seq_stop();
        for (int p = 0; p < PORTS; p++) check_capture_status(p);
      end
      check_sequencer();
      trigger_check();
      wait_channels_idle();
      chan_model_on = 0;
    end
  endtask

  // One reset placed a given time after a transfer was posted, and what the register holds afterwards
  task automatic cross_step(int step, bit la, bit ring_side, bit is_write, real offset_ns);
    ring_packet pkt;
    logic [15:0] old, value, v, st;
    old = model.cmp_value[4][2][15:0];
    value = 16'(16'h6000 + step);
    @(negedge clk_ring);
    pkt = is_write ? post_write(cmp_addr(4, 2, 0), '{value}) : post_read(cmp_addr(4, 2, 0), 1);
    #(offset_ns);
    if (la) begin
      model.reset_la();
      check.ts0_known = 0;
    end
    hold_resets(la, ring_side, 320.0);
    ring.wait_done(pkt);

    // A packet that starts seven cycles after the release is served normally
    ring_cycles(7);
    reg_read(cmp_addr(4, 2, 0), v, st);
    if (st != ST_DONE) fail($sformatf("step %0d: the first read after the reset answered %h", step, st));
    if (la && v != 0) fail($sformatf("step %0d: register holds %h after a clk_la reset", step, v));
    if (!la && v != old && !(is_write && v == value))
      fail($sformatf("step %0d: register holds %h, expected %h or %h", step, v, old, value));
    model.cmp_value[4][2][15:0] = v;
    if (pkt.outcome == FULL && !is_write && check.packet_status(pkt) == ST_DONE && pkt.out_words[2] != old)
      fail($sformatf("step %0d: read answered %h, expected %h", step, pkt.out_words[2], old));
    if (pkt.outcome == FULL && check.packet_status(pkt)[4] && !la)
      fail($sformatf("step %0d: in-reset status %h with clk_la running", step, check.packet_status(pkt)));
    if (pkt.outcome == FULL && check.packet_status(pkt) != ST_DONE && check.packet_status(pkt) != (ST_DONE | ST_LA_RESET) &&
        check.packet_status(pkt) != (ST_DONE | ST_NOT_READY))
      fail($sformatf("step %0d: status %h", step, check.packet_status(pkt)));
    note($sformatf("step %0d: %s across a %s at %.2f ns, packet %s with status %h, register %h", step,
                   la && ring_side ? "both resets" : la ? "rst_la_n" : "rst_ring_n", is_write ? "write" : "read",
                   offset_ns, pkt.outcome.name(), pkt.outcome == FULL ? check.packet_status(pkt) : 16'h0, v));
  endtask

  // Resets placed in each cycle of a command crossing to clk_la and its answer crossing back
  task automatic run_reset_cross();
    int step;
    begin_run();
    step = 0;

    // Every clk_ring cycle of the transfer, for each reset and for both
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < 13; i++) begin
        cross_step(step, kind != 1, kind != 0, i % 2, i * 10.0 + 1.3 * kind);
        step++;
      end

    // Every clk_la cycle while the command and its answer are in the clk_la side
    for (int i = 0; i < 16; i++) begin
      cross_step(step, 1, 0, i % 2, 30.0 + i * period_ns);
      step++;
    end
  endtask

  // ---------------------------------------------------------------------
  // DR-3: outbound partners at the 100 ns bound, rst_la_n in every phase

  function automatic void route_inbound();
    for (int k = 0; k < CHANNELS; k++) cfg_post(mat_addr(k, 4), '{16'h1 << k});
  endfunction

  task automatic run_handshake();
    begin_run();
    for (int k = 0; k < CHANNELS; k++) begin
      partners.out_mode[k] = AUTO_NS;
      partners.out_delay_ns[k] = 98.8;
      partners.in_release_cycles[k] = 6;
    end
    route_inbound();
    flush();

    // Every inbound event gives one outbound request
    note("one outbound request for each inbound request");
    clear_rises();
    for (int k = 0; k < CHANNELS; k++) partners.in_raise_count[k]++;
    #600.0;
    for (int k = 0; k < CHANNELS; k++)
      if (rise_edge[k].size() != 1) fail($sformatf("channel %0d: %0d requests for one event", k, rise_edge[k].size()));

    // Events during a handshake merge into one more request
    note("events during a handshake");
    clear_rises();
    for (int k = 0; k < CHANNELS; k++) partners.in_raise_count[k] += 1 + k % 3;
    #900.0;
    for (int k = 0; k < CHANNELS; k++)
      if (rise_edge[k].size() != (k % 3 == 0 ? 1 : 2))
        fail($sformatf("channel %0d: %0d requests for %0d events", k, rise_edge[k].size(), 1 + k % 3));
    wait_channels_idle();

    // Stagger the events so that the reset finds each channel in another phase
    for (int round = 0; round < 4; round++) begin
      note($sformatf("round %0d: rst_la_n across staggered handshakes", round));
      clear_rises();
      #(round * 3.3);
      for (int k = 0; k < CHANNELS; k++) begin
        partners.in_raise_count[k] += k % 2 ? 1 : 2;
        #14.0;
      end
      #(rng.below(10000) / 1000.0);
      model.reset_la();
      rst_la_n = 0;
      begin
        int waiting, both, releasing, idle;
        waiting = 0;
        both = 0;
        releasing = 0;
        idle = 0;
        for (int k = 0; k < CHANNELS; k++)
          case ({chan_out_req[k], chan_out_ack[k]})
            2'b10: waiting++;
            2'b11: both++;
            2'b01: releasing++;
            default: idle++;
          endcase
        note($sformatf("reset finds %0d channels requesting, %0d acknowledged, %0d releasing, %0d idle",
                       waiting, both, releasing, idle));
      end
      #320.0;
      if (chan_out_ack !== 16'h0) fail($sformatf("acknowledges %h still high as the reset ends", chan_out_ack));
      if (chan_out_req !== 16'h0) fail($sformatf("requests %h high as the reset ends", chan_out_req));
      rst_la_n = 1;
      // Let the inbound partners finish what the reset cut off
      la_cycles(40);
      for (int k = 0; k < CHANNELS; k++) partners.in_raise_count[k] = partners.in_requests[k];
      ring_cycles(4);
      wait_ready();
      route_inbound();
      flush();
      wait_channels_idle();

      // Later events are neither lost nor absorbed
      clear_rises();
      for (int k = 0; k < CHANNELS; k++) partners.in_raise_count[k]++;
      #600.0;
      for (int k = 0; k < CHANNELS; k++)
        if (rise_edge[k].size() != 1)
          fail($sformatf("round %0d channel %0d: %0d requests for one event after reset", round, k,
                         rise_edge[k].size()));
      wait_channels_idle();
    end

    // An acknowledge still high when the reset ends holds back the next request
    note("acknowledge held high across the end of a reset");
    for (int k = 0; k < 4; k++) begin
      partners.out_mode[k] = MANUAL;
      partners.out_manual_ack[k] = 1;
    end
    la_cycles(4);
    model.reset_la();
    rst_la_n = 0;
    #320.0;
    rst_la_n = 1;
    ring_cycles(4);
    wait_ready();
    route_inbound();
    flush();
    clear_rises();
    for (int k = 0; k < 4; k++) partners.in_raise_count[k]++;
    la_cycles(60);
    for (int k = 0; k < 4; k++) begin
      if (rise_edge[k].size() != 0) fail($sformatf("channel %0d requested while its acknowledge was high", k));
      partners.out_manual_ack[k] = 0;
    end
    la_cycles(10);
    for (int k = 0; k < 4; k++) begin
      if (rise_edge[k].size() != 1) fail($sformatf("channel %0d: the held event gave %0d requests", k, rise_edge[k].size()));
      partners.out_mode[k] = AUTO_NS;
    end
    wait_channels_idle();
  endtask

  // ---------------------------------------------------------------------
  // Every configuration word, then all 64 comparators at work

  // Blocks of writable words, each within one register group
  task automatic config_blocks(output logic [15:0] addresses [$], output int sizes [$]);
    addresses.delete();
    sizes.delete();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CMPS; c++) begin
        addresses.push_back(cmp_addr(p, c, 0));
        sizes.push_back(8);
        addresses.push_back(cmp_addr(p, c, 8));
        sizes.push_back(2);
      end
    for (int k = 0; k < CHANNELS; k++) begin
      addresses.push_back(mat_addr(k, 0));
      sizes.push_back(5);
    end
    for (int st = 0; st < 4; st++)
      for (int r = 0; r < 2; r++) begin
        addresses.push_back(rule_addr(st, r, 0));
        sizes.push_back(6);
      end
    addresses.push_back(limit_addr(0, 0));
    sizes.push_back(8);
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(cap_addr(p, 3));
      sizes.push_back(1);
    end
  endtask

  // Long reads outrun the ring; each slot holds its own word, or 0 when late with bit 3 in the status
  task automatic long_reads();
    ring_packet pkts [$];
    logic [15:0] starts [$];
    int lengths [$] = '{64, 32, 24, 24, 40};
    flush();
    note("long read packets");
    for (int i = 0; i < lengths.size(); i++) begin
      starts.push_back(cmp_addr(rng.below(PORTS), rng.below(CMPS), 0));
      pkts.push_back(post_read(starts[i], lengths[i]));
    end
    for (int i = 0; i < lengths.size(); i++) begin
      logic [15:0] expect_status, st, v, care, status;
      int zeros;
      ring.wait_done(pkts[i]);
      if (pkts[i].outcome != FULL) begin
        fail($sformatf("long read of %h: packet did not come back whole", starts[i]));
        continue;
      end
      status = check.packet_status(pkts[i]);
      expect_status = ST_DONE;
      zeros = 0;
      for (int w = 0; w < lengths[i]; w++) begin
        check.mirror_read(starts[i] + 16'(w), v, st, care);
        expect_status |= st;
        if (pkts[i].out_words[2 + w] == 0 && v != 0 && status[3]) zeros++;
        else if (((pkts[i].out_words[2 + w] ^ v) & care) != 0)
          fail($sformatf("long read of %h: word %0d is %h, expected %h", starts[i], w, pkts[i].out_words[2 + w], v));
      end
      if (status != expect_status && status != (expect_status | ST_NOT_READY))
        fail($sformatf("long read of %h (%0d words): status %h, expected %h", starts[i], lengths[i], status, expect_status));
      note($sformatf("read of %0d words from %h: status %h, %0d words late", lengths[i], starts[i], status, zeros));
    end
    ring_cycles(24);
  endtask

  task automatic run_registers();
    logic [15:0] addresses [$];
    int sizes [$];
    logic [15:0] pattern [$];
    int next;

    begin_run();
    config_blocks(addresses, sizes);

    // A random pattern in every word, then its complement, each read back
    note("random pattern in every configuration word");
    pattern.delete();
    foreach (addresses[i]) begin
      logic [15:0] words [$];
      words.delete();
      for (int w = 0; w < sizes[i]; w++) begin
        words.push_back(rng.next64()[15:0]);
        pattern.push_back(words[w]);
      end
      cfg_post(addresses[i], words);
    end
    check_reads(addresses, sizes);
    long_reads();
    note("its complement");
    next = 0;
    foreach (addresses[i]) begin
      logic [15:0] words [$];
      words.delete();
      for (int w = 0; w < sizes[i]; w++) words.push_back(~pattern[next++]);
      cfg_post(addresses[i], words);
    end
    check_reads(addresses, sizes);

    // Keep the comparators as they are; route four comparators to each channel and arm from the start
    note("all comparators at work, with near misses");
    for (int k = 0; k < CHANNELS; k++) begin
      logic [79:0] mask;
      mask = '0;
      for (int e = k; e < 64; e += CHANNELS) mask[e] = 1;
      cfg_matrix(k, mask);
    end
    random_rules();
    cfg_rule(0, 0, '0, rule(0, 0, 1, 0, 0, 1));
    for (int i = 0; i < 4; i++) cfg_limit(i, rng.range(0, 6));
    for (int p = 0; p < PORTS; p++) cfg_post(cap_addr(p, 3), '{16'h0001});
    set_partners_cycles(1);
    wait_channels_idle();
    chan_model_start();
    seq_start();
    near_misses = 1;
    stim_valid_percent = 30;
    stim_mode = STIM_RANDOM;
    la_cycles(2500);
    stim_mode = STIM_IDLE;
    near_misses = 0;
    la_cycles(8);
    seq_stop();
    check_sequencer();
    for (int p = 0; p < PORTS; p++) begin
      check_capture_status(p);
      check_entries(p, '{(model.wr_ptr[p] + ENTRIES - 2) % ENTRIES, (model.wr_ptr[p] + ENTRIES - 1) % ENTRIES});
    end
    wait_channels_idle();

    // A clk_la reset returns every word to its reset value
    note("every configuration word after rst_la_n");
    chan_model_on = 0;
    model.reset_la();
    hold_resets(1, 0, 320.0);
    ring_cycles(8);
    wait_ready();
    check_reads(addresses, sizes);
    check_sequencer();
    for (int p = 0; p < PORTS; p++) check_capture_status(p);
  endtask

  // ---------------------------------------------------------------------
  // DR-18: every write of a packet is made before its status word leaves

  // Eight-word write that ends in a command: words 1 to 4 of channel 15's mask, kept at 0, three unmapped
  // words, then SEQ_CTRL. Writes are made in address order, so the command is the last to land. Returns
  // the number of clk_la edges before the clk_ring edge that drives the status word onto ring_out.
  task automatic command_last_write(logic [15:0] command, output longint launch_edges);
    ring_packet pkt;
    logic [15:0] words [$];
    logic [15:0] status;
    words = '{header(CMD_WRITE, NODE_ID, 8), mat_addr(15, 1), 16'h0000, 16'h0000, 16'h0000, 16'h0000,
              junk(), junk(), junk(), command, junk()};
    ring.wait_idle();
    ring_cycles(4);
    pkt = ring.post(words);
    ring.wait_done(pkt);

    // The header is sampled at ring edge start + 1 and the status slot ten words later, which the node
    // drives onto ring_out seven edges after that
    launch_edges = la_edge_at_ring[(pkt.start + 18) % RING_HISTORY];
    status = pkt.outcome == FULL ? check.packet_status(pkt) : 16'h0000;
    if (status != (ST_DONE | ST_ADDR_ERROR))
      fail($sformatf("DR-18: eight-word write ending in command %h came back %s with status %h, expected 0003",
                     command, pkt.outcome.name(), status));
  endtask

  // Capture edges and timestamps of consecutive entries, with edge -1 for an entry that holds no workload sample
  task automatic workload_entries(int p, int e, int n, output longint edges [$], output longint stamps [$]);
    logic [15:0] words [$], status;
    read_words(buf_addr(p, e, 0), 8 * n, words, status);
    if (status != ST_DONE)
      fail($sformatf("command cycle: read of entries %0d to %0d of port %0d answered %h", e, e + n - 1, p, status));
    edges.delete();
    stamps.delete();
    for (int i = 0; i < n; i++) begin
      logic [63:0] data;
      logic [7:0] tag;
      longint edge_number;
      data = {words[8 * i + 7], words[8 * i + 6], words[8 * i + 5], words[8 * i + 4]};
      tag = words[8 * i + 3][15:8];
      edge_number = longint'(data[31:0]);
      if ($isunknown({data, tag}) || data != workload_data(p, edge_number) || tag != workload_tag(p, edge_number))
        edge_number = -1;
      edges.push_back(edge_number);
      stamps.push_back(longint'({words[8 * i + 2], words[8 * i + 1], words[8 * i]}));
    end
  endtask

  // Each run ends with START, a second START during the run and STOP, each the last word of an eight-word
  // write, while every port samples each cycle with its capture edge in the data.
  //
  // The command cycle itself is not seen at the pins, only what it leaves in the entries, pointers and
  // counters. A START during a run shows as a gap of two edges and two timestamps between the first run's
  // last entry and the second run's entry 0, because the sample of the command cycle is written nowhere.
  // A STOP ends the writes, so dropping its cycle's sample looks the same as applying it one cycle earlier.
  // What is seen there is the last entry before the pointer, an entry at the pointer left to the first run,
  // and counter 0, which a rule advances in every cycle with rule evaluation and must equal the number of
  // samples written. A START from idle writes nothing in any case, and the second run overwrites its first
  // entry, so its first sample is found from the first run's entry at the second run's pointer.
  task automatic run_landing_probe();
    longint launch [3], effect [3], edges [$], stamps [$];
    longint first_edge, first_stamp, old_first;
    logic [15:0] words [$], count [$], run_status, status;
    string command_name [3] = '{"START", "START during the run", "STOP"};
    int p, pointer, old_last;

    p = rng.below(PORTS);
    note($sformatf("DR-18 and command cycle: START, START again and STOP in eight-word writes, read back on port %0d", p));
    reset_both();
    cfg(rule_addr(0, 0, 5), rule(0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0));
    stim_mode = STIM_WORKLOAD;
    la_cycles(4);
    command_last_write(SEQ_START, launch[0]);

    // Let the first run outlast the second, so that its last entry lies beyond the second run's pointer
    la_cycles(32);
    command_last_write(SEQ_START, launch[1]);
    command_last_write(SEQ_STOP, launch[2]);
    la_cycles(16);
    stim_mode = STIM_IDLE;
    la_cycles(8);

    // Run status, capture status and counter 0
    read_words(SEQ_STATUS, 1, words, status);
    run_status = words[0];
    if (status != ST_DONE || run_status !== 16'h0012)
      fail($sformatf("command cycle: SEQ_STATUS reads %h (%h) after STOP, expected 0012", run_status, status));
    read_words(cap_addr(p, 0), 3, words, status);
    pointer = words[0];
    if (status != ST_DONE || words[1] !== 16'h0 || words[2] !== 16'h0 || pointer < 2 || pointer > ENTRIES - 2) begin
      fail($sformatf("command cycle: port %0d capture status %h %h %h (%h), expected a pointer from 2 to 510, then 0 0",
                     p, words[0], words[1], words[2], status));
      return;
    end
    read_words(count_addr(0, 0), 2, count, status);
    if (status != ST_DONE || {count[1], count[0]} !== 32'(pointer))
      fail($sformatf("command cycle: counter 0 advanced in %0d cycles of the second run (%h), which wrote %0d samples",
                     {count[1], count[0]}, status, pointer));

    // Entry 0 and the entries before and at the pointer
    workload_entries(p, 0, 1, edges, stamps);
    first_edge = edges[0];
    first_stamp = stamps[0];
    if (first_edge < 0) begin
      fail($sformatf("command cycle: entry 0 of port %0d holds no workload sample", p));
      return;
    end
    workload_entries(p, pointer - 1, 2, edges, stamps);
    if (edges[0] != first_edge + pointer - 1 || stamps[0] !== first_stamp + pointer - 1)
      fail($sformatf("command cycle: STOP: entry %0d of port %0d, the last written, holds edge %0d ts %0d, expected edge %0d ts %0d",
                     pointer - 1, p, edges[0], stamps[0], first_edge + pointer - 1, first_stamp + pointer - 1));
    if (edges[1] < 0 || edges[1] >= first_edge || stamps[1] !== first_stamp - (first_edge - edges[1])) begin
      fail($sformatf("command cycle: entry %0d of port %0d at the pointer holds edge %0d ts %0d, not a sample of the first run",
                     pointer, p, edges[1], stamps[1]));
      return;
    end
    old_first = edges[1] - pointer;

    // The first run ends two edges before the second begins
    old_last = int'(first_edge - 2 - old_first);
    if (old_last < pointer || old_last > ENTRIES - 2) begin
      fail($sformatf("command cycle: the first run would end at entry %0d of port %0d, not from the pointer %0d to 510",
                     old_last, p, pointer));
      return;
    end
    workload_entries(p, old_last, 2, edges, stamps);
    if (edges[0] != first_edge - 2 || stamps[0] !== first_stamp - 2 || edges[1] == first_edge - 1)
      fail($sformatf("command cycle: START during the run: entries %0d and %0d of port %0d hold edges %0d and %0d (ts %0d), expected the first run to end with edge %0d (ts %0d), two before entry 0",
                     old_last, old_last + 1, p, edges[0], edges[1], stamps[0], first_edge - 2, first_stamp - 2));
    note($sformatf("first run in entries 0 to %0d with edges %0d to %0d, second in entries 0 to %0d with edges %0d to %0d, counter 0 at %0d",
                   old_last, old_first, edges[0], pointer - 1, first_edge, first_edge + pointer - 1,
                   {count[1], count[0]}));

    // A command takes effect at the edge that ends its cycle, and a sample is decided four edges after its
    // capture. The first sample written after a START is decided in the cycle after the command cycle, so it
    // was captured three edges before START took effect. STOP drops the sample decided in its own cycle, so
    // the last sample written was captured five edges before STOP took effect.
    effect[0] = old_first + 3;
    effect[1] = first_edge + 3;
    effect[2] = first_edge + pointer - 1 + 5;
    for (int i = 0; i < 3; i++) begin
      note($sformatf("%s took effect at clk_la edge %0d, and its status word left after edge %0d: %0d edges (%.1f ns) to spare",
                     command_name[i], effect[i], launch[i], launch[i] - effect[i],
                     real'(launch[i] - effect[i]) * period_ns));
      if (effect[i] > launch[i])
        fail($sformatf("DR-18: %s of an eight-word write took effect at clk_la edge %0d, %0d edges after its status word left ring_out (edge %0d)",
                       command_name[i], effect[i], effect[i] - launch[i], launch[i]));
    end
  endtask
