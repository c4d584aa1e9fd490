// Register ring agent

`timescale 1ns/1ps

module ela_ring_agent
  import ela_tb_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int DELAY = 8;
  localparam int HISTORY = 4096;
  // A cut or dropped packet is accepted this many cycles around a low rst_ring_n
  localparam int RESET_SLACK = 12;

  int errors = 0;
  longint cycle = 0;
  longint last_reset_low = -1000;
  longint last_reset_start = -1000;
  int packets_sent = 0;


  logic in_valid_log [HISTORY];
  logic [15:0] in_data_log [HISTORY];
  logic out_valid_log [HISTORY];
  logic [15:0] out_data_log [HISTORY];

  ring_packet send_queue [$];
  ring_packet in_flight [$];
  logic [15:0] sending [$];
  bit sending_active = 0;
  int sending_gap;
  int gap_left;

  longint run_start;
  bit in_run;
  longint analyse_at [$];
  longint analyse_start [$];
  longint analyse_length [$];

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    gap_left = 0;
    in_run = 0;
    for (int i = 0; i < HISTORY; i++) begin
      in_valid_log[i] = 0;
      in_data_log[i] = '0;
      out_valid_log[i] = 0;
      out_data_log[i] = '0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("[%0t] ring: ERROR %s", $realtime, text);
  endfunction

  function automatic bit reset_near(longint from_cycle, longint to_cycle);
    if (!rst_ring_n) return 1;
    return last_reset_low >= from_cycle - RESET_SLACK && last_reset_low <= to_cycle + RESET_SLACK;
  endfunction

  // Queue a packet; returns at once
  function automatic ring_packet post(logic [15:0] words [$], int gap = 1);
    ring_packet pkt;
    pkt = new();
    pkt.words = words;
    pkt.gap = gap < 1 ? 1 : gap;
    if (words.size() < 1) fail("a packet with no words was posted");
    pkt.outcome = PENDING;
    pkt.done = 0;
    pkt.not_before = cycle + 1;
    send_queue.push_back(pkt);
    return pkt;
  endfunction

  task automatic wait_done(ring_packet pkt);
    while (!pkt.done) @(negedge clk_ring);
  endtask

  task automatic transfer(logic [15:0] words [$], output ring_packet pkt);
    pkt = post(words);
    wait_done(pkt);
  endtask

  task automatic wait_idle();
    while (send_queue.size() != 0 || sending_active || in_flight.size() != 0) @(negedge clk_ring);
  endtask

  // Which output positions the node may change in a run
  function automatic bit may_change(logic [15:0] head, int length, int index, bit acted, bit cut_or_reset);
    int n;
    bit ours;
    n = head[7:0];
    ours = head[11:8] == NODE_ID;
    if (!ours) return 0;
    if (head[15:12] == CMD_WRITE) return (acted || cut_or_reset) && index == n + 2;
    if (head[15:12] == CMD_READ) begin
      if (acted || cut_or_reset) return index >= 2 && index <= n + 2;
      return index >= 2 && index <= n + 1;
    end
    return 0;
  endfunction

  // Compare a finished input run with what left the node
  function automatic void analyse(longint start, int length);
    logic [15:0] head;
    int n, out_length;
    bit acted, near, cut_seen;
    ring_packet pkt;
    head = in_data_log[start % HISTORY];
    n = head[7:0];
    acted = (head[15:12] == CMD_WRITE || head[15:12] == CMD_READ) && head[11:8] == NODE_ID &&
            n >= 1 && length == n + 3;
    near = reset_near(start - DELAY, start + length + DELAY);
    out_length = 0;
    cut_seen = 0;
    for (int i = 0; i < length; i++) begin
      longint t;
      t = start + DELAY + i;
      if (out_valid_log[t % HISTORY]) begin
        if (cut_seen) fail($sformatf("run at cycle %0d: word %0d leaves after a gap", start, i));
        out_length++;
      end else begin
        cut_seen = 1;
      end
    end
    if (out_length != length && !near)
      fail($sformatf("run at cycle %0d of %0d words: %0d words left the node, and no reset was near",
                     start, length, out_length));
    for (int i = 0; i < out_length; i++) begin
      logic [15:0] sent, got;
      sent = in_data_log[(start + i) % HISTORY];
      got = out_data_log[(start + DELAY + i) % HISTORY];
      if (got != sent && !may_change(head, length, i, acted, out_length != length || near))
        fail($sformatf("run at cycle %0d (header %h, %0d words): word %0d changed from %h to %h",
                       start, head, length, i, sent, got));
    end
    if (acted && out_length == length) begin
      logic [15:0] status;
      status = out_data_log[(start + DELAY + n + 2) % HISTORY];
      if (status[15:5] != 0 || !status[0])
        fail($sformatf("run at cycle %0d (header %h): status word %h is malformed", start, head, status));
    end
    pkt = null;
    while (in_flight.size() != 0 && in_flight[0].start < start) begin
      in_flight[0].outcome = DROPPED;
      in_flight[0].done = 1;
      void'(in_flight.pop_front());
    end
    if (in_flight.size() != 0 && in_flight[0].start == start) pkt = in_flight.pop_front();
    if (pkt != null) begin
      pkt.out_words.delete();
      for (int i = 0; i < out_length; i++) pkt.out_words.push_back(out_data_log[(start + DELAY + i) % HISTORY]);
      if (out_length == length) pkt.outcome = FULL;
      else if (out_length == 0) pkt.outcome = DROPPED;
      else pkt.outcome = CUT;
      pkt.done = 1;
    end
  endfunction

  always @(posedge clk_ring) cycle <= cycle + 1;

  logic reset_seen = 1;

  // Sample the output, check it word by word, then drive the next word
  always @(negedge clk_ring) begin
    longint t;
    logic next_valid;
    logic [15:0] next_data;
    t = cycle;
    if (!rst_ring_n) begin
      if (reset_seen) last_reset_start = t;
      last_reset_low = t;
    end
    reset_seen = rst_ring_n;
    out_valid_log[t % HISTORY] = ring_out_valid;
    out_data_log[t % HISTORY] = ring_out_data;

    if (ring_out_valid === 1'bx && t > 64) fail("ring_out_valid is unknown");
    if (ring_out_valid === 1'b1 && t >= DELAY) begin
      if (!in_valid_log[(t - DELAY) % HISTORY])
        fail($sformatf("cycle %0d: a word %h left the node that never entered %0d cycles before",
                       t, ring_out_data, DELAY));
      else if (!out_valid_log[(t - 1) % HISTORY] && in_valid_log[(t - DELAY - 1) % HISTORY])
        fail($sformatf("cycle %0d: the tail of a packet left the node (word %h)", t, ring_out_data));
    end
    if (ring_out_valid === 1'b1 && !rst_ring_n && t - last_reset_start > 6)
      fail($sformatf("cycle %0d: ring_out_valid is high (%h) %0d cycles into rst_ring_n", t, ring_out_data,
                     t - last_reset_start));

    // Finish the runs whose output window has passed
    while (analyse_at.size() != 0 && analyse_at[0] <= t) begin
      void'(analyse_at.pop_front());
      analyse(analyse_start.pop_front(), int'(analyse_length.pop_front()));
    end

    next_valid = 0;
    next_data = '0;
    if (!sending_active && gap_left == 0 && send_queue.size() != 0 && send_queue[0].not_before <= t) begin
      ring_packet pkt;
      pkt = send_queue.pop_front();
      pkt.start = t;
      in_flight.push_back(pkt);
      sending = pkt.words;
      sending_gap = pkt.gap;
      sending_active = 1;
      packets_sent++;
    end
    if (sending_active) begin
      next_valid = 1;
      next_data = sending.pop_front();
      if (sending.size() == 0) begin
        sending_active = 0;
        gap_left = sending_gap;
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end
    ring_in_valid <= next_valid;
    ring_in_data <= next_data;
    in_valid_log[t % HISTORY] = next_valid;
    in_data_log[t % HISTORY] = next_data;

    if (next_valid && !in_run) begin
      in_run = 1;
      run_start = t;
    end else if (!next_valid && in_run) begin
      in_run = 0;
      analyse_at.push_back(t + DELAY - 1);
      analyse_start.push_back(run_start);
      analyse_length.push_back(t - run_start);
    end
  end

endmodule
