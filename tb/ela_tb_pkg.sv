// Foraker-ELA testbench package

`timescale 1ns/1ps

package ela_tb_pkg;

  // Node and register map
  localparam logic [3:0] NODE_ID = 4'h0;
  localparam int PORTS = 8;
  localparam int CMPS = 8;
  localparam int CHANNELS = 16;
  localparam int ENTRIES = 512;

  localparam logic [15:0] SEQ_CTRL = 16'h0480;
  localparam logic [15:0] SEQ_STATUS = 16'h0481;
  localparam logic [15:0] SEQ_START = 16'h0001;
  localparam logic [15:0] SEQ_STOP = 16'h0002;

  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;

  // Status word bits
  localparam logic [15:0] ST_DONE = 16'h0001;
  localparam logic [15:0] ST_ADDR_ERROR = 16'h0002;
  localparam logic [15:0] ST_BUSY = 16'h0004;
  localparam logic [15:0] ST_NOT_READY = 16'h0008;
  localparam logic [15:0] ST_LA_RESET = 16'h0010;

  // Run status codes
  localparam logic [1:0] RUN_IDLE = 2'd0;
  localparam logic [1:0] RUN_RUNNING = 2'd1;
  localparam logic [1:0] RUN_STOPPED = 2'd2;

  // Rule word fields
  localparam int RW_GOTO = 2;
  localparam int RW_ARM = 3;
  localparam int RW_TRIGGER = 4;
  localparam int RW_STOP = 5;
  localparam int RW_ALL = 6;
  localparam int RW_COND = 7;
  localparam int RW_INC = 10;
  localparam int RW_CLEAR = 11;
  localparam int RW_ENABLE = 15;

  function automatic logic [15:0] cmp_addr(int p, int c, int w);
    return 16'((p * 8 + c) * 16 + w);
  endfunction

  function automatic logic [15:0] mat_addr(int k, int w);
    return 16'h0400 + 16'(k * 8 + w);
  endfunction

  function automatic logic [15:0] limit_addr(int i, int h);
    return 16'h0488 + 16'(i * 2 + h);
  endfunction

  function automatic logic [15:0] count_addr(int i, int h);
    return 16'h0490 + 16'(i * 2 + h);
  endfunction

  function automatic logic [15:0] rule_addr(int s, int r, int w);
    return 16'h04A0 + 16'((s * 2 + r) * 8 + w);
  endfunction

  function automatic logic [15:0] cap_addr(int p, int w);
    return 16'h0500 + 16'(p * 8 + w);
  endfunction

  function automatic logic [15:0] buf_addr(int p, int e, int w);
    return 16'h8000 + 16'(p * 4096 + e * 8 + w);
  endfunction

  function automatic logic [15:0] header(logic [3:0] cmd, logic [3:0] node, int n);
    return {cmd, node, 8'(n)};
  endfunction

  // Ring packet and its fate at the node
  typedef enum int {PENDING, FULL, CUT, DROPPED} outcome_t;

  class ring_packet;
    logic [15:0] words [$];
    int gap;
    longint not_before;
    longint start;
    logic [15:0] out_words [$];
    outcome_t outcome;
    bit done;
  endclass

  // Outbound partner modes
  typedef enum int {AUTO_CYCLES, AUTO_NS, NEVER, MANUAL} partner_mode_t;

  // Random numbers, the same in every simulator
  class ela_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      return int'(next64() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Reference model of comparators, matrix, sequencer and capture
  class ela_model;
    // configuration
    logic [63:0] cmp_value [PORTS][CMPS];
    logic [63:0] cmp_mask [PORTS][CMPS];
    logic [7:0] cmp_tag_value [PORTS][CMPS];
    logic [7:0] cmp_tag_mask [PORTS][CMPS];
    logic [2:0] cmp_control [PORTS][CMPS];
    logic [79:0] mat_mask [CHANNELS];
    logic [79:0] rule_mask [4][2];
    logic [15:0] rule_word [4][2];
    logic [31:0] limit [4];
    bit capture_enable [PORTS];

    // comparator history
    bit level_prev [PORTS][CMPS];

    // sequencer
    logic [1:0] run;
    logic [1:0] state;
    bit armed;
    bit triggered;
    logic [31:0] count [4];
    bit flag [4];

    // capture
    int wr_ptr [PORTS];
    bit wrapped [PORTS];
    bit trig_valid [PORTS];
    int trig_index [PORTS];
    bit trig_sample_written [PORTS];
    int writes_after [PORTS];
    logic [63:0] entry_data [PORTS][ENTRIES];
    logic [7:0] entry_tag [PORTS][ENTRIES];
    logic [7:0] entry_hits [PORTS][ENTRIES];
    longint entry_edge [PORTS][ENTRIES];
    bit entry_known [PORTS][ENTRIES];
    int writes_total [PORTS];

    function new();
      reset_la();
    endfunction

    // Clear everything that a clk_la reset clears
    function void reset_la();
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CMPS; c++) begin
          cmp_value[p][c] = '0;
          cmp_mask[p][c] = '0;
          cmp_tag_value[p][c] = '0;
          cmp_tag_mask[p][c] = '0;
          cmp_control[p][c] = '0;
          level_prev[p][c] = 0;
        end
        capture_enable[p] = 1;
      end
      for (int k = 0; k < CHANNELS; k++) mat_mask[k] = '0;
      for (int s = 0; s < 4; s++) begin
        rule_mask[s][0] = '0;
        rule_mask[s][1] = '0;
        rule_word[s][0] = '0;
        rule_word[s][1] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        limit[i] = '0;
        count[i] = '0;
        flag[i] = 0;
      end
      run = RUN_IDLE;
      state = '0;
      armed = 0;
      triggered = 0;
      clear_capture();
      for (int p = 0; p < PORTS; p++)
        for (int e = 0; e < ENTRIES; e++)
          entry_known[p][e] = 0;
    endfunction

    function void clear_capture();
      for (int p = 0; p < PORTS; p++) begin
        wr_ptr[p] = 0;
        wrapped[p] = 0;
        trig_valid[p] = 0;
        trig_index[p] = 0;
        trig_sample_written[p] = 0;
        writes_after[p] = 0;
        writes_total[p] = 0;
      end
    endfunction

    function void start();
      run = RUN_RUNNING;
      state = '0;
      armed = 0;
      triggered = 0;
      for (int i = 0; i < 4; i++) begin
        count[i] = '0;
        flag[i] = 0;
      end
      clear_capture();
    endfunction

    function void stop();
      run = RUN_STOPPED;
    endfunction

    function logic [15:0] seq_status();
      return {10'b0, triggered, armed, state, run};
    endfunction

    // Level of one comparator for a valid sample
    function bit level(int p, int c, logic [7:0] tag, logic [63:0] data);
      bit raw;
      raw = ((data & cmp_mask[p][c]) == (cmp_value[p][c] & cmp_mask[p][c])) &&
            ((tag & cmp_tag_mask[p][c]) == (cmp_tag_value[p][c] & cmp_tag_mask[p][c]));
      return cmp_control[p][c][1] ? !raw : raw;
    endfunction

    // Hits of one port's sample, updating the rise history
    function logic [7:0] port_hits(int p, bit valid, logic [7:0] tag, logic [63:0] data);
      logic [7:0] hits;
      hits = '0;
      if (!valid) return hits;
      for (int c = 0; c < CMPS; c++) begin
        bit lvl;
        lvl = level(p, c, tag, data);
        if (cmp_control[p][c][0])
          hits[c] = cmp_control[p][c][2] ? (lvl && !level_prev[p][c]) : lvl;
        level_prev[p][c] = lvl;
      end
      return hits;
    endfunction

    function logic [15:0] fire(logic [79:0] events);
      logic [15:0] f;
      for (int k = 0; k < CHANNELS; k++) f[k] = |(events & mat_mask[k]);
      return f;
    endfunction

    function bit rule_fires(int r, logic [79:0] events);
      logic [15:0] w;
      bit term;
      w = rule_word[state][r];
      if (!w[RW_ENABLE]) return 0;
      if (w[RW_ALL]) term = &(events | ~rule_mask[state][r]);
      else term = |(events & rule_mask[state][r]);
      if (w[RW_COND] && !flag[w[9:8]]) return 0;
      return term;
    endfunction

    // One sequencer cycle; returns the write and trigger decisions
    function void seq_step(logic [79:0] events, output bit write, output bit trigger);
      bit fires [2];
      bit arm_now, trig_now, stop_now;
      bit inc [4], clr [4];
      logic [1:0] next_state;
      write = 0;
      trigger = 0;
      if (run != RUN_RUNNING) begin
        for (int i = 0; i < 4; i++) flag[i] = count[i] >= limit[i];
        return;
      end
      for (int r = 0; r < 2; r++) fires[r] = rule_fires(r, events);
      arm_now = 0;
      trig_now = 0;
      stop_now = 0;
      next_state = state;
      for (int i = 0; i < 4; i++) begin
        inc[i] = 0;
        clr[i] = 0;
      end
      if (fires[0] && rule_word[state][0][RW_GOTO]) next_state = rule_word[state][0][1:0];
      else if (fires[1] && rule_word[state][1][RW_GOTO]) next_state = rule_word[state][1][1:0];
      for (int r = 0; r < 2; r++) begin
        logic [15:0] w;
        w = rule_word[state][r];
        if (fires[r]) begin
          if (w[RW_ARM] || w[RW_TRIGGER]) arm_now = 1;
          if (w[RW_TRIGGER]) trig_now = 1;
          if (w[RW_STOP]) stop_now = 1;
          if (w[RW_CLEAR]) clr[w[13:12]] = 1;
          if (w[RW_INC]) inc[w[13:12]] = 1;
        end
      end
      write = armed || arm_now;
      trigger = trig_now && !triggered;
      armed = armed || arm_now;
      triggered = triggered || trig_now;
      state = next_state;
      if (stop_now) run = RUN_STOPPED;
      // The flag register takes the count from before this cycle's update
      for (int i = 0; i < 4; i++) begin
        flag[i] = count[i] >= limit[i];
        if (clr[i]) count[i] = '0;
        else if (inc[i]) count[i] = count[i] + 1;
      end
    endfunction

    // One clk_la cycle of samples; returns the events that reach the matrix
    function logic [79:0] cycle(bit valid [PORTS], logic [7:0] tag [PORTS], logic [63:0] data [PORTS],
                                longint edge_number, logic [15:0] inbound = '0);
      logic [79:0] events;
      logic [7:0] hits [PORTS];
      bit write, trigger;
      events = '0;
      for (int p = 0; p < PORTS; p++) begin
        hits[p] = port_hits(p, valid[p], tag[p], data[p]);
        events[p*8 +: 8] = hits[p];
      end
      events[64 +: 16] = inbound;
      seq_step(events, write, trigger);
      for (int p = 0; p < PORTS; p++) begin
        bit stored;
        stored = valid[p] && write && capture_enable[p];
        if (trigger) begin
          trig_valid[p] = 1;
          trig_index[p] = wr_ptr[p];
          trig_sample_written[p] = stored;
          writes_after[p] = stored ? 0 : -1;
        end else if (stored && trig_valid[p]) begin
          writes_after[p]++;
        end
        if (stored) begin
          entry_data[p][wr_ptr[p]] = data[p];
          entry_tag[p][wr_ptr[p]] = tag[p];
          entry_hits[p][wr_ptr[p]] = hits[p];
          entry_edge[p][wr_ptr[p]] = edge_number;
          entry_known[p][wr_ptr[p]] = 1;
          writes_total[p]++;
          if (wr_ptr[p] == ENTRIES - 1) begin
            wr_ptr[p] = 0;
            wrapped[p] = 1;
          end else begin
            wr_ptr[p]++;
          end
        end
      end
      return events;
    endfunction

    // An unwritten trigger sample leaves the trigger entry to the next written sample
    function int trig_overwritten(int p);
      if (!trig_valid[p]) return 0;
      return writes_after[p] >= 512 ? 1 : 0;
    endfunction

    function bit trig_written(int p);
      return trig_valid[p] && writes_after[p] >= 0;
    endfunction
  endclass

  // Register mirror and result checks, kept in a class so that the simulator compiles them once
  class ela_checker;
    ela_model model;
    int errors = 0;
    int late_writes = 0;
    bit ts0_known = 0;
    longint ts0 = 0;

    function new(ela_model m);
      model = m;
    endfunction

    function void fail(string text);
      errors++;
      $display("[%0t] ERROR %s", $realtime, text);
    endfunction

    // Expected read data; care marks the bits that the model knows
    function void mirror_read(logic [15:0] a, output logic [15:0] value, output logic [15:0] status,
                                        output logic [15:0] care);
      int p, c, w, k, i, s, r;
      value = '0;
      status = ST_DONE;
      care = 16'hFFFF;
      if (a < 16'h0400) begin
        p = a[9:7];
        c = a[6:4];
        w = a[3:0];
        if (w < 4) value = model.cmp_value[p][c][16*w +: 16];
        else if (w < 8) value = model.cmp_mask[p][c][16*(w-4) +: 16];
        else if (w == 8) value = {model.cmp_tag_mask[p][c], model.cmp_tag_value[p][c]};
        else if (w == 9) value = {13'b0, model.cmp_control[p][c]};
        else status |= ST_ADDR_ERROR;
      end else if (a < 16'h0480) begin
        k = a[6:3];
        w = a[2:0];
        if (w < 5) value = model.mat_mask[k][16*w +: 16];
        else status |= ST_ADDR_ERROR;
      end else if (a == SEQ_CTRL) begin
        value = '0;
      end else if (a == SEQ_STATUS) begin
        value = model.seq_status();
      end else if (a >= 16'h0488 && a < 16'h0490) begin
        i = (a - 16'h0488) >> 1;
        value = model.limit[i][16*a[0] +: 16];
      end else if (a >= 16'h0490 && a < 16'h0498) begin
        i = (a - 16'h0490) >> 1;
        value = model.count[i][16*a[0] +: 16];
      end else if (a >= 16'h04A0 && a < 16'h04E0) begin
        s = (a - 16'h04A0) >> 4;
        r = a[3];
        w = a[2:0];
        if (w < 5) value = model.rule_mask[s][r][16*w +: 16];
        else if (w == 5) value = model.rule_word[s][r];
        else status |= ST_ADDR_ERROR;
      end else if (a >= 16'h0500 && a < 16'h0540) begin
        p = (a - 16'h0500) >> 3;
        w = a[2:0];
        case (w)
          0: value = 16'(model.wr_ptr[p]);
          1: value = 16'(model.trig_index[p]);
          2: begin
            value = {12'b0, model.trig_written(p), model.trig_overwritten(p) == 1, model.trig_valid[p],
                     model.wrapped[p]};
          end
          3: value = {15'b0, model.capture_enable[p]};
          default: status |= ST_ADDR_ERROR;
        endcase
      end else if (a >= 16'h8000) begin
        p = a[14:12];
        c = a[11:3];
        w = a[2:0];
        if (model.run == RUN_RUNNING) begin
          status |= ST_BUSY;
        end else if (!model.entry_known[p][c]) begin
          care = '0;
        end else begin
          logic [127:0] e;
          e = {model.entry_data[p][c], model.entry_tag[p][c], model.entry_hits[p][c], 48'h0};
          value = e[16*w +: 16];
          if (w < 3) care = '0;
        end
      end else begin
        status |= ST_ADDR_ERROR;
      end
      if (status != ST_DONE) begin
        value = '0;
        care = 16'hFFFF;
      end
    endfunction

    // Apply a write to the mirror; returns the expected status
    function logic [15:0] mirror_write(logic [15:0] a, logic [15:0] d);
      int p, c, w, k, i, s, r;
      if (a < 16'h0400) begin
        p = a[9:7];
        c = a[6:4];
        w = a[3:0];
        if (w < 4) model.cmp_value[p][c][16*w +: 16] = d;
        else if (w < 8) model.cmp_mask[p][c][16*(w-4) +: 16] = d;
        else if (w == 8) {model.cmp_tag_mask[p][c], model.cmp_tag_value[p][c]} = d;
        else if (w == 9) model.cmp_control[p][c] = d[2:0];
        else return ST_DONE | ST_ADDR_ERROR;
      end else if (a < 16'h0480) begin
        k = a[6:3];
        w = a[2:0];
        if (w < 5) model.mat_mask[k][16*w +: 16] = d;
        else return ST_DONE | ST_ADDR_ERROR;
      end else if (a == SEQ_CTRL) begin
        if (d[0]) model.start();
        else if (d[1]) model.stop();
      end else if (a >= 16'h0488 && a < 16'h0490) begin
        i = (a - 16'h0488) >> 1;
        model.limit[i][16*a[0] +: 16] = d;
      end else if (a >= 16'h04A0 && a < 16'h04E0) begin
        s = (a - 16'h04A0) >> 4;
        r = a[3];
        w = a[2:0];
        if (w < 5) model.rule_mask[s][r][16*w +: 16] = d;
        else if (w == 5) model.rule_word[s][r] = d & 16'hBFFF;
        else return ST_DONE | ST_ADDR_ERROR;
      end else if (a >= 16'h0500 && a < 16'h0540 && a[2:0] == 3) begin
        p = (a - 16'h0500) >> 3;
        model.capture_enable[p] = d[0];
      end else begin
        return ST_DONE | ST_ADDR_ERROR;
      end
      return ST_DONE;
    endfunction

    function logic [15:0] packet_status(ring_packet pkt);
      return pkt.out_words[pkt.out_words.size() - 1];
    endfunction
    function logic [15:0] write_expectation(logic [15:0] a, logic [15:0] data [$]);
      logic [15:0] expect_status;
      expect_status = ST_DONE;
      if (data.size() > 8) return expect_status | ST_ADDR_ERROR;
      foreach (data[i]) expect_status |= mirror_write(a + 16'(i), data[i]);
      return expect_status;
    endfunction
    // Judge a write's status; returns 1 when it answered late
    // Bit 3 is allowed on a write of several words, and on any write queued behind earlier packets
    function bit write_result(ring_packet pkt, logic [15:0] a, int n, logic [15:0] expect_status, bit queued = 0);
      logic [15:0] st;
      if (pkt.outcome != FULL) begin
        fail($sformatf("write of %h: packet did not come back whole", a));
        return 0;
      end
      st = packet_status(pkt);
      if ((queued || n > 1) && n <= 8 && st == (expect_status | ST_NOT_READY)) begin
        late_writes++;
        return 1;
      end
      if (st != expect_status) fail($sformatf("write of %h (%0d words): status %h, expected %h", a, n, st, expect_status));
      return 0;
    endfunction

    // Compare read data and status with the mirror
    function void read_result(ring_packet pkt, logic [15:0] a, int n);
      logic [15:0] expect_status, v, st, care;
      if (pkt.outcome != FULL) begin
        fail($sformatf("read of %h: packet did not come back whole", a));
        return;
      end
      expect_status = ST_DONE;
      for (int i = 0; i < n; i++) begin
        mirror_read(a + 16'(i), v, st, care);
        expect_status |= st;
        if (((pkt.out_words[2 + i] ^ v) & care) != 0)
          fail($sformatf("read of %h: %h, expected %h", a + 16'(i), pkt.out_words[2 + i], v));
      end
      st = packet_status(pkt);
      if (st != expect_status) fail($sformatf("read of %h (%0d words): status %h, expected %h", a, n, st, expect_status));
    endfunction
    function logic [127:0] entry_from(ring_packet pkt);
      logic [127:0] e;
      for (int w = 0; w < 8; w++) e[16*w +: 16] = pkt.out_words[2 + w];
      return e;
    endfunction
    // Compare one read-back entry with the model
    function void check_entry(int p, int e, ring_packet pkt);
      logic [127:0] got;
      logic [15:0] st;
      longint ts;
      if (pkt.outcome != FULL) begin
        fail($sformatf("entry %0d of port %0d: packet did not come back whole", e, p));
        return;
      end
      st = packet_status(pkt);
      if (st != ST_DONE) begin
        fail($sformatf("entry %0d of port %0d: status %h", e, p, st));
        return;
      end
      if (!model.entry_known[p][e]) return;
      got = entry_from(pkt);
      ts = longint'(got[47:0]);
      if (!ts0_known) begin
        ts0 = ts - model.entry_edge[p][e];
        ts0_known = 1;
      end
      if (got[127:64] != model.entry_data[p][e] || got[63:56] != model.entry_tag[p][e] ||
          got[55:48] != model.entry_hits[p][e] || ts != ts0 + model.entry_edge[p][e])
        fail($sformatf("entry %0d of port %0d: read %h %h %h ts %0d, expected %h %h %h ts %0d", e, p,
                       got[127:64], got[63:56], got[55:48], ts, model.entry_data[p][e],
                       model.entry_tag[p][e], model.entry_hits[p][e], ts0 + model.entry_edge[p][e]));
    endfunction
  endclass

endpackage
