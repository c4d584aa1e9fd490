// Foraker-ELA top-level testbench

`timescale 1ns/1ps

module foraker_ela_tb;
  import ela_tb_pkg::*;

  // Clocks and resets
  real period_ns = 0.7407;
  logic clk_la = 0;
  logic clk_ring = 0;
  logic rst_la_n = 0;
  logic rst_ring_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    forever #(period_ns / 2.0) clk_la = !clk_la;
  end

  // Start clk_ring at an odd phase so that its edges wander across clk_la
  initial begin
    #3.217;
    forever #5.0 clk_ring = !clk_ring;
  end

  // Pins
  logic obs_valid [PORTS];
  logic [7:0] obs_tag [PORTS];
  logic [63:0] obs_data [PORTS];
  logic [15:0] chan_out_req;
  logic [15:0] chan_out_ack;
  logic [15:0] chan_in_req;
  logic [15:0] chan_in_ack;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [20:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      obs_valid[p] = 0;
      obs_tag[p] = '0;
      obs_data[p] = '0;
    end
  end

  foraker_ela dut (
    .clk_la(clk_la),
    .clk_ring(clk_ring),
    .rst_la_n(rst_la_n),
    .rst_ring_n(rst_ring_n),
    .obs0_valid(obs_valid[0]), .obs0_tag(obs_tag[0]), .obs0_data(obs_data[0]),
    .obs1_valid(obs_valid[1]), .obs1_tag(obs_tag[1]), .obs1_data(obs_data[1]),
    .obs2_valid(obs_valid[2]), .obs2_tag(obs_tag[2]), .obs2_data(obs_data[2]),
    .obs3_valid(obs_valid[3]), .obs3_tag(obs_tag[3]), .obs3_data(obs_data[3]),
    .obs4_valid(obs_valid[4]), .obs4_tag(obs_tag[4]), .obs4_data(obs_data[4]),
    .obs5_valid(obs_valid[5]), .obs5_tag(obs_tag[5]), .obs5_data(obs_data[5]),
    .obs6_valid(obs_valid[6]), .obs6_tag(obs_tag[6]), .obs6_data(obs_data[6]),
    .obs7_valid(obs_valid[7]), .obs7_tag(obs_tag[7]), .obs7_data(obs_data[7]),
    .chan_out_req(chan_out_req),
    .chan_out_ack(chan_out_ack),
    .chan_in_req(chan_in_req),
    .chan_in_ack(chan_in_ack),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(21'b0),
    .scan_out(scan_out)
  );

  // Ring agent and channel partners
  ela_ring_agent ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  ela_chan_partners partners (
    .clk_la(clk_la),
    .rst_la_n(rst_la_n),
    .chan_out_req(chan_out_req),
    .chan_out_ack(chan_out_ack),
    .chan_in_req(chan_in_req),
    .chan_in_ack(chan_in_ack)
  );

  // Run state
  string test_name;
  int seed = 1;
  ela_random rng;
  ela_model model;
  longint la_edge = 0;
  real max_latency = 0;
  int latency_samples = 0;

  ela_checker check;

  function automatic void fail(string text);
    check.fail(text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  always @(posedge clk_la) la_edge <= la_edge + 1;

  // ---------------------------------------------------------------------
  // Samples

  class sample_set;
    bit valid [PORTS];
    logic [7:0] tag [PORTS];
    logic [63:0] data [PORTS];
    bit raise [CHANNELS];
    longint capture_edge;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        valid[p] = 0;
        tag[p] = '0;
        data[p] = '0;
      end
      for (int k = 0; k < CHANNELS; k++) raise[k] = 0;
    endfunction
  endclass

  typedef enum int {STIM_IDLE, STIM_WORKLOAD, STIM_BUSY, STIM_RANDOM} stim_t;

  sample_set stim_queue [$];
  stim_t stim_mode = STIM_IDLE;
  int stim_valid_percent = 60;
  longint stim_cycles = 0;
  longint event_cycles = 0;

  localparam int EVENT_HISTORY = 32;
  logic [79:0] event_log [EVENT_HISTORY];
  longint event_edge [EVENT_HISTORY];

  initial begin
    for (int i = 0; i < EVENT_HISTORY; i++) begin
      event_log[i] = '0;
      event_edge[i] = -1;
    end
  end

  function automatic logic [31:0] mix32(logic [31:0] x);
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  // Workload data carries its capture edge so that read-back can place it
  function automatic logic [63:0] workload_data(int p, longint edge_number);
    return {mix32(32'(edge_number) ^ (32'(p) << 28)), 32'(edge_number)};
  endfunction

  function automatic logic [7:0] workload_tag(int p, longint edge_number);
    logic [31:0] h;
    h = mix32(32'(edge_number) * 32'd8 + 32'(p) + 32'h5A5A_0000);
    return h[7:0];
  endfunction

  // Sample that probably matches one of the port's enabled comparators, or misses it by one bit
  bit near_misses = 0;

  function automatic void random_sample(int p, output logic [7:0] tag, output logic [63:0] data);
    int c;
    tag = rng.next64()[7:0];
    data = rng.next64();
    if (rng.chance(near_misses ? 90 : 60)) begin
      c = rng.below(CMPS);
      for (int i = 0; i < 3 && !model.cmp_control[p][c][0]; i++) c = rng.below(CMPS);
      data = (model.cmp_value[p][c] & model.cmp_mask[p][c]) | (data & ~model.cmp_mask[p][c]);
      tag = (model.cmp_tag_value[p][c] & model.cmp_tag_mask[p][c]) | (tag & ~model.cmp_tag_mask[p][c]);
      if (rng.chance(near_misses ? 50 : 25)) data ^= 64'h1 << rng.below(64);
      if (rng.chance(10)) tag ^= 8'h1 << rng.below(8);
    end
  endfunction

  function automatic sample_set auto_samples(longint edge_number);
    sample_set s;
    s = new();
    case (stim_mode)
      STIM_WORKLOAD: begin
        for (int p = 0; p < PORTS; p++) begin
          s.valid[p] = 1;
          s.tag[p] = workload_tag(p, edge_number);
          s.data[p] = workload_data(p, edge_number);
        end
      end
      STIM_BUSY: begin
        for (int p = 0; p < PORTS; p++) begin
          s.valid[p] = rng.chance(stim_valid_percent);
          random_sample(p, s.tag[p], s.data[p]);
        end
      end
      STIM_RANDOM: begin
        for (int p = 0; p < PORTS; p++) begin
          s.valid[p] = rng.chance(stim_valid_percent);
          random_sample(p, s.tag[p], s.data[p]);
        end
      end
      default: ;
    endcase
    return s;
  endfunction

  // Raise inbound requests one edge ahead, so that the partners see them at the right negedge
  bit raise_next [CHANNELS];

  initial for (int k = 0; k < CHANNELS; k++) raise_next[k] = 0;

  always @(posedge clk_la)
    for (int k = 0; k < CHANNELS; k++)
      if (raise_next[k]) begin
        partners.in_raise_count[k]++;
        raise_next[k] = 0;
      end

  // Drive one set of samples a cycle, half a period before its capture edge
  always @(negedge clk_la) begin
    sample_set s;
    logic [79:0] events;
    logic [15:0] inbound;
    longint capture_edge;
    capture_edge = la_edge + 1;
    if (stim_queue.size() != 0) s = stim_queue.pop_front();
    else s = auto_samples(capture_edge);
    for (int p = 0; p < PORTS; p++) begin
      obs_valid[p] <= s.valid[p];
      obs_tag[p] <= s.valid[p] || stim_mode == STIM_WORKLOAD ? s.tag[p] : rng.next64()[7:0];
      obs_data[p] <= s.valid[p] || stim_mode == STIM_WORKLOAD ? s.data[p] : rng.next64();
    end
    if (stim_queue.size() != 0)
      for (int k = 0; k < CHANNELS; k++)
        if (stim_queue[0].raise[k]) raise_next[k] = 1;
    // An idle partner's request for this set reaches the first synchronizer stage at the set's capture edge,
    // so its event shares the cycle of the samples
    for (int k = 0; k < CHANNELS; k++) inbound[k] = s.raise[k];
    events = model.cycle(s.valid, s.tag, s.data, capture_edge, inbound);
    if (events != 0) event_cycles++;
    event_log[capture_edge % EVENT_HISTORY] = events;
    event_edge[capture_edge % EVENT_HISTORY] = capture_edge;
    s.capture_edge = capture_edge;
    if (s.valid[0] || s.valid[1] || s.valid[2] || s.valid[3] ||
        s.valid[4] || s.valid[5] || s.valid[6] || s.valid[7]) stim_cycles++;
  end

  task automatic push_samples(sample_set s);
    stim_queue.push_back(s);
  endtask

  task automatic wait_samples_done();
    while (stim_queue.size() != 0) @(negedge clk_la);
    @(negedge clk_la);
  endtask

  task automatic la_cycles(int n);
    repeat (n) @(negedge clk_la);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(negedge clk_ring);
  endtask

  // ---------------------------------------------------------------------
  // Exact model of the outbound channels

  bit chan_model_on = 0;
  bit chan_model_req [CHANNELS];
  bit chan_model_pending [CHANNELS];
  int chan_model_state [CHANNELS];
  logic [15:0] ack_history [4];
  longint rise_edge [CHANNELS][$];
  logic [15:0] req_seen = '0;
  int chan_model_errors = 0;

  localparam int CH_IDLE = 0;
  localparam int CH_REQ = 1;
  localparam int CH_RELEASE = 2;

  initial begin
    for (int i = 0; i < 4; i++) ack_history[i] = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      chan_model_req[k] = 0;
      chan_model_pending[k] = 0;
      chan_model_state[k] = CH_IDLE;
    end
  end

  // Start the model from the pins; the channel must be idle and settled
  task automatic chan_model_start();
    flush();
    @(negedge clk_la);
    chan_model_restart();
  endtask

  function automatic void chan_model_restart();
    for (int k = 0; k < CHANNELS; k++) begin
      if (chan_out_req[k] !== 1'b0 || chan_out_ack[k] !== 1'b0)
        fail($sformatf("channel %0d is not idle when its model starts", k));
      chan_model_req[k] = 0;
      chan_model_pending[k] = 0;
      chan_model_state[k] = CH_IDLE;
    end
    chan_model_on = 1;
  endfunction

  always @(posedge clk_la) begin
    longint m;
    logic [79:0] events;
    logic [15:0] fire, ack_sync;
    m = la_edge + 1;
    events = event_edge[(m - 4) % EVENT_HISTORY] == m - 4 ? event_log[(m - 4) % EVENT_HISTORY] : '0;
    fire = model.fire(events);
    ack_sync = ack_history[(m - 2) % 4];
    for (int k = 0; k < CHANNELS; k++) begin
      case (chan_model_state[k])
        CH_IDLE: begin
          if (!ack_sync[k] && (fire[k] || chan_model_pending[k])) begin
            chan_model_req[k] = 1;
            chan_model_pending[k] = 0;
            chan_model_state[k] = CH_REQ;
          end else if (fire[k]) begin
            chan_model_pending[k] = 1;
          end
        end
        CH_REQ: begin
          if (ack_sync[k]) begin
            chan_model_req[k] = 0;
            chan_model_state[k] = CH_RELEASE;
          end
          if (fire[k]) chan_model_pending[k] = 1;
        end
        default: begin
          // A pending event leaves release straight into the next request
          if (!ack_sync[k] && (fire[k] || chan_model_pending[k])) begin
            chan_model_req[k] = 1;
            chan_model_pending[k] = 0;
            chan_model_state[k] = CH_REQ;
          end else if (!ack_sync[k]) begin
            chan_model_state[k] = CH_IDLE;
          end else if (fire[k]) begin
            chan_model_pending[k] = 1;
          end
        end
      endcase
    end
    ack_history[m % 4] = chan_out_ack;
  end

  always @(negedge clk_la) begin
    for (int k = 0; k < CHANNELS; k++) begin
      if (chan_out_req[k] === 1'b1 && req_seen[k] === 1'b0) rise_edge[k].push_back(la_edge);
      if (chan_model_on && chan_out_req[k] !== chan_model_req[k]) begin
        chan_model_errors++;
        if (chan_model_errors <= 20)
          fail($sformatf("edge %0d: chan_out_req[%0d] is %b, expected %b", la_edge, k,
                         chan_out_req[k], chan_model_req[k]));
        chan_model_req[k] = chan_out_req[k];
      end
    end
    req_seen = chan_out_req;
  end

  function automatic void clear_rises();
    for (int k = 0; k < CHANNELS; k++) rise_edge[k].delete();
  endfunction

  // ---------------------------------------------------------------------
  // Ring transfers

  // Count the clk_la edges before each clk_ring edge; ring edge r is the r-th since time 0, as the agent counts
  localparam int RING_HISTORY = 256;
  longint ring_edge = 0;
  longint la_edge_at_ring [RING_HISTORY];

  always @(posedge clk_ring) begin
    ring_edge++;
    la_edge_at_ring[ring_edge % RING_HISTORY] = la_edge;
  end

  function automatic logic [15:0] junk();
    return rng.next64()[15:0];
  endfunction

  function automatic ring_packet post_write(logic [15:0] a, logic [15:0] data [$]);
    logic [15:0] words [$];
    words.push_back(header(CMD_WRITE, NODE_ID, data.size()));
    words.push_back(a);
    foreach (data[i]) words.push_back(data[i]);
    words.push_back(junk());
    return ring.post(words);
  endfunction

  function automatic ring_packet post_read(logic [15:0] a, int n);
    logic [15:0] words [$];
    words.push_back(header(CMD_READ, NODE_ID, n));
    words.push_back(a);
    for (int i = 0; i < n + 1; i++) words.push_back(junk());
    return ring.post(words);
  endfunction


  // Write words and check the status that the mirror expects



  int late_reads = 0;

  // Configuration writes go out back to back and are judged together at the next flush
  ring_packet posted [$];
  logic [15:0] posted_address [$];
  logic [15:0] posted_expect [$];
  int posted_words [$];

  function automatic void cfg_post(logic [15:0] a, logic [15:0] data [$]);
    posted_expect.push_back(check.write_expectation(a, data));
    posted.push_back(post_write(a, data));
    posted_address.push_back(a);
    posted_words.push_back(data.size());
  endfunction

  // Wait for every posted write; a late one gets time to finish before the next packet
  task automatic flush();
    bit late;
    late = 0;
    while (posted.size() != 0) begin
      ring_packet pkt;
      pkt = posted.pop_front();
      ring.wait_done(pkt);
      if (check.write_result(pkt, posted_address.pop_front(), posted_words.pop_front(), posted_expect.pop_front(), 1))
        late = 1;
    end
    if (late) ring_cycles(24);
  endtask

  task automatic reg_write(logic [15:0] a, logic [15:0] data [$]);
    ring_packet pkt;
    logic [15:0] expect_status;
    flush();
    expect_status = check.write_expectation(a, data);
    pkt = post_write(a, data);
    ring.wait_done(pkt);
    if (check.write_result(pkt, a, data.size(), expect_status)) ring_cycles(24);
  endtask

  task automatic cfg(logic [15:0] a, logic [15:0] d);
    reg_write(a, '{d});
  endtask

  task automatic reg_check(logic [15:0] a, int n = 1);
    ring_packet pkt;
    flush();
    pkt = post_read(a, n);
    ring.wait_done(pkt);
    check.read_result(pkt, a, n);
  endtask

  task automatic reg_read(logic [15:0] a, output logic [15:0] value, output logic [15:0] status);
    ring_packet pkt;
    flush();
    pkt = post_read(a, 1);
    ring.wait_done(pkt);
    value = '0;
    status = '0;
    if (pkt.outcome != FULL) begin
      fail($sformatf("read of %h: packet did not come back whole", a));
      return;
    end
    value = pkt.out_words[2];
    status = pkt.out_words[3];
  endtask

  // Configuration groups
  function automatic void cfg_comparator(int p, int c, logic [63:0] value, logic [63:0] mask,
                                         logic [7:0] tag_value, logic [7:0] tag_mask, logic [2:0] control);
    logic [15:0] words [$];
    for (int w = 0; w < 4; w++) words.push_back(value[16*w +: 16]);
    cfg_post(cmp_addr(p, c, 0), words);
    words.delete();
    for (int w = 0; w < 4; w++) words.push_back(mask[16*w +: 16]);
    cfg_post(cmp_addr(p, c, 4), words);
    cfg_post(cmp_addr(p, c, 8), '{{tag_mask, tag_value}, {13'b0, control}});
  endfunction

  function automatic void cfg_matrix(int k, logic [79:0] mask);
    logic [15:0] words [$];
    for (int w = 0; w < 5; w++) words.push_back(mask[16*w +: 16]);
    cfg_post(mat_addr(k, 0), words);
  endfunction

  function automatic void cfg_rule(int s, int r, logic [79:0] mask, logic [15:0] word);
    logic [15:0] words [$];
    for (int w = 0; w < 5; w++) words.push_back(mask[16*w +: 16]);
    words.push_back(word);
    cfg_post(rule_addr(s, r, 0), words);
  endfunction

  function automatic void cfg_limit(int i, logic [31:0] value);
    cfg_post(limit_addr(i, 0), '{value[15:0], value[31:16]});
  endfunction

  function automatic logic [15:0] rule(int next_state, bit go, bit arm, bit trig, bit stop_run,
                                       bit all_mode = 0, bit cond = 0, int cond_sel = 0,
                                       bit inc = 0, bit clr = 0, int action_sel = 0);
    logic [15:0] w;
    w = '0;
    w[1:0] = 2'(next_state);
    w[RW_GOTO] = go;
    w[RW_ARM] = arm;
    w[RW_TRIGGER] = trig;
    w[RW_STOP] = stop_run;
    w[RW_ALL] = all_mode;
    w[RW_COND] = cond;
    w[9:8] = 2'(cond_sel);
    w[RW_INC] = inc;
    w[RW_CLEAR] = clr;
    w[13:12] = 2'(action_sel);
    w[RW_ENABLE] = 1;
    return w;
  endfunction

  // Start and stop with the ports quiet; the read of SEQ_STATUS waits for the command
  task automatic seq_start();
    cfg(SEQ_CTRL, SEQ_START);
    reg_check(SEQ_STATUS);
    la_cycles(8);
  endtask

  task automatic seq_stop();
    cfg(SEQ_CTRL, SEQ_STOP);
    la_cycles(40);
    reg_check(SEQ_STATUS);
  endtask

  // ---------------------------------------------------------------------
  // Capture read-back




  // Reads go out back to back; one that comes back late is read again word by word
  task automatic check_reads(logic [15:0] addresses [$], int sizes [$]);
    ring_packet pkts [$];
    int again [$];
    flush();
    foreach (addresses[i]) pkts.push_back(post_read(addresses[i], sizes[i]));
    foreach (addresses[i]) begin
      ring.wait_done(pkts[i]);
      if (pkts[i].outcome == FULL && check.packet_status(pkts[i])[3]) again.push_back(i);
      else check.read_result(pkts[i], addresses[i], sizes[i]);
    end
    if (again.size() != 0) ring_cycles(24);
    foreach (again[j]) begin
      late_reads++;
      for (int w = 0; w < sizes[again[j]]; w++) reg_check(addresses[again[j]] + 16'(w));
    end
  endtask

  // Read n words in one packet, or word by word when that packet comes back late
  task automatic read_words(logic [15:0] a, int n, output logic [15:0] words [$], output logic [15:0] status);
    ring_packet pkt;
    flush();
    pkt = post_read(a, n);
    ring.wait_done(pkt);
    words.delete();
    status = pkt.outcome == FULL ? check.packet_status(pkt) : 16'h0;
    if (pkt.outcome != FULL) fail($sformatf("read of %h: packet did not come back whole", a));
    if (status[3]) begin
      late_reads++;
      ring_cycles(24);
      status = ST_DONE;
      for (int i = 0; i < n; i++) begin
        logic [15:0] v, st;
        reg_read(a + 16'(i), v, st);
        words.push_back(v);
        status |= st;
      end
    end else begin
      for (int i = 0; i < n; i++) words.push_back(pkt.outcome == FULL ? pkt.out_words[2 + i] : 16'h0);
    end
  endtask

  // Read an entry one word at a time, into the shape of an eight-word read packet
  task automatic read_entry_words(int p, int e, output ring_packet whole);
    whole = new();
    whole.outcome = FULL;
    whole.out_words = '{header(CMD_READ, NODE_ID, 8), buf_addr(p, e, 0)};
    for (int w = 0; w < 8; w++) begin
      ring_packet pkt;
      pkt = post_read(buf_addr(p, e, w), 1);
      ring.wait_done(pkt);
      if (pkt.outcome != FULL) whole.outcome = pkt.outcome;
      whole.out_words.push_back(pkt.outcome == FULL ? pkt.out_words[2] : 16'h0);
    end
    whole.out_words.push_back(ST_DONE);
  endtask

  // Entries are read back to back; one that comes back late is read again word by word
  task automatic check_entries(int p, int list [$]);
    ring_packet pkts [$];
    flush();
    foreach (list[i]) pkts.push_back(post_read(buf_addr(p, list[i], 0), 8));
    foreach (list[i]) begin
      ring.wait_done(pkts[i]);
      if (pkts[i].outcome == FULL && check.packet_status(pkts[i]) == (ST_DONE | ST_NOT_READY)) begin
        late_reads++;
        ring.wait_idle();
        ring_cycles(24);
        read_entry_words(p, list[i], pkts[i]);
      end
      check.check_entry(p, list[i], pkts[i]);
    end
  endtask

  task automatic check_capture_status(int p);
    reg_check(cap_addr(p, 0), 4);
  endtask

  task automatic check_sequencer();
    reg_check(SEQ_STATUS);
    reg_check(count_addr(0, 0), 8);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic hold_resets(bit la, bit ring_side, real length_ns);
    flush();
    if (la) rst_la_n = 0;
    if (ring_side) rst_ring_n = 0;
    #(length_ns);
    if (la) rst_la_n = 1;
    if (ring_side) rst_ring_n = 1;
  endtask

  // Wait until the node answers with the clk_la side out of reset
  task automatic wait_ready();
    logic [15:0] v, st;
    for (int i = 0; i < 40; i++) begin
      ring_packet pkt;
      pkt = post_read(SEQ_STATUS, 1);
      ring.wait_done(pkt);
      if (pkt.outcome == FULL && check.packet_status(pkt) == ST_DONE) return;
    end
    fail("the block never became ready after reset");
  endtask

  // Reset both domains for the minimum length, clear the mirror, wait for the ring
  task automatic reset_both();
    flush();
    chan_model_on = 0;
    @(negedge clk_ring);
    rst_la_n = 0;
    rst_ring_n = 0;
    model.reset_la();
    check.ts0_known = 0;
    #320.0;
    rst_la_n = 1;
    rst_ring_n = 1;
    ring_cycles(2);
    wait_ready();
  endtask

  task automatic set_partners_cycles(int delay);
    for (int k = 0; k < CHANNELS; k++) begin
      partners.out_mode[k] = AUTO_CYCLES;
      partners.out_delay_cycles[k] = delay;
    end
  endtask

  task automatic wait_channels_idle(int settle = 6);
    int quiet;
    quiet = 0;
    for (int i = 0; i < 4000 && quiet < settle; i++) begin
      @(negedge clk_la);
      if (chan_out_req == 0 && chan_out_ack == 0 && chan_in_req == 0 && chan_in_ack == 0) quiet++;
      else quiet = 0;
    end
    if (quiet < settle) fail("channels did not become idle");
  endtask

  function automatic int partner_errors();
    return partners.errors;
  endfunction

`include "ela_tb_runs.svh"
`include "ela_tb_cases.svh"

  // ---------------------------------------------------------------------
  // Watchdog and run selection

  real watchdog_us = 150.0;

  initial begin
    #(watchdog_us * 1000.0);
    $display("[%0t] ERROR watchdog: %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int total;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    model = new();
    check = new(model);
    $display("[%0t] %s: seed %0d, clk_la period %.4f ns", $realtime, test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "cases": run_cases();
      "reset_la": run_reset_la();
      "reset_ring": run_reset_ring();
      "reset_min": run_reset_min();
      "reset_cross": run_reset_cross();
      "handshake": run_handshake();
      "ring": run_ring();
      "wrap": run_wrap();
      "sequencer": run_sequencer();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_landing_probe();
    la_cycles(20);
    total = check.errors + ring.errors + partner_errors();
    $display("[%0t] %s: %0d errors (bench %0d, ring %0d, channels %0d), %0d ring packets (%0d late writes, %0d late reads), %0d sample cycles",
             $realtime, test_name, total, check.errors, ring.errors, partner_errors(), ring.packets_sent, check.late_writes,
             late_reads, stim_cycles);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
