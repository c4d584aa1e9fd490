// Channel partners

`timescale 1ns/1ps

// Outbound partners acknowledge each request edge after a delay; inbound
// partners raise requests and complete each handshake. One process serves
// all sixteen channels of each kind, which keeps the simulator fast.
module ela_chan_partners
  import ela_tb_pkg::*;
(
  input  logic        clk_la,
  input  logic        rst_la_n,
  input  logic [15:0] chan_out_req,
  output logic [15:0] chan_out_ack,
  output logic [15:0] chan_in_req,
  input  logic [15:0] chan_in_ack
);

  // Outbound settings and state
  partner_mode_t out_mode [CHANNELS];
  int out_delay_cycles [CHANNELS];
  realtime out_delay_ns [CHANNELS];
  logic out_manual_ack [CHANNELS];
  int out_rises [CHANNELS];
  bit out_busy [CHANNELS];
  int out_count [CHANNELS];
  realtime out_due [CHANNELS];

  // Inbound settings and state
  int in_raise_count [CHANNELS];
  int in_requests [CHANNELS];
  int in_release_cycles [CHANNELS];
  logic in_hold [CHANNELS];
  int in_release_count [CHANNELS];
  int in_wait_ack [CHANNELS];

  int errors = 0;
  bit checking = 0;
  int reset_age = 0;
  int since_reset = 1000;
  logic [15:0] out_req_seen = '0;
  logic [15:0] out_ack_seen = '0;
  logic [15:0] in_req_seen = '0;
  logic [15:0] in_ack_seen = '0;

  initial begin
    chan_out_ack = '0;
    chan_in_req = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      out_mode[k] = AUTO_CYCLES;
      out_delay_cycles[k] = 4;
      out_delay_ns[k] = 98.8;
      out_manual_ack[k] = 0;
      out_rises[k] = 0;
      out_busy[k] = 0;
      in_raise_count[k] = 0;
      in_requests[k] = 0;
      in_release_cycles[k] = 6;
      in_hold[k] = 0;
      in_release_count[k] = 0;
      in_wait_ack[k] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("[%0t] channels: ERROR %s", $realtime, text);
  endfunction

  always @(negedge clk_la) begin
    if (!rst_la_n) begin
      reset_age++;
      since_reset = 0;
    end else begin
      reset_age = 0;
      if (since_reset < 1000) since_reset++;
    end

    // Check both handshakes at the pins
    if (checking) begin
      if ($isunknown(chan_out_req)) fail($sformatf("chan_out_req is unknown (%b)", chan_out_req));
      if ($isunknown(chan_in_ack)) fail($sformatf("chan_in_ack is unknown (%b)", chan_in_ack));
      for (int k = 0; k < CHANNELS; k++) begin
        if (chan_out_req[k] && !out_req_seen[k]) begin
          out_rises[k]++;
          if (out_ack_seen[k]) fail($sformatf("chan_out_req[%0d] rose while its acknowledge was high", k));
        end
        if (!chan_out_req[k] && out_req_seen[k] && !out_ack_seen[k] && since_reset > 6)
          fail($sformatf("chan_out_req[%0d] fell before its acknowledge rose", k));
        if (chan_out_req[k] && reset_age > 3) fail($sformatf("chan_out_req[%0d] is high during rst_la_n", k));
        if (chan_in_ack[k] && reset_age > 3) fail($sformatf("chan_in_ack[%0d] is high during rst_la_n", k));
        if (chan_in_ack[k] && !in_ack_seen[k] && !in_req_seen[k])
          fail($sformatf("chan_in_ack[%0d] rose with no request", k));
        if (!chan_in_ack[k] && in_ack_seen[k] && in_req_seen[k] && since_reset > 6)
          fail($sformatf("chan_in_ack[%0d] fell while its request was high", k));
        if (chan_in_req[k] && !chan_in_ack[k] && rst_la_n && since_reset > 8) begin
          in_wait_ack[k]++;
          if (in_wait_ack[k] == 40) fail($sformatf("chan_in_req[%0d] not acknowledged within 40 cycles", k));
        end else begin
          in_wait_ack[k] = 0;
        end
      end
    end
    // Answer outbound requests; an answer once started always completes
    for (int k = 0; k < CHANNELS; k++) begin
      if (out_mode[k] == MANUAL) begin
        chan_out_ack[k] = out_manual_ack[k];
        out_busy[k] = 0;
      end else if (out_busy[k]) begin
        out_count[k]--;
        if (out_mode[k] == AUTO_NS ? $realtime >= out_due[k] : out_count[k] == 0) begin
          chan_out_ack[k] = !chan_out_ack[k];
          out_busy[k] = 0;
        end
      end else if (out_mode[k] != NEVER && chan_out_req[k] !== chan_out_ack[k] && !$isunknown(chan_out_req[k])) begin
        out_busy[k] = 1;
        out_count[k] = out_delay_cycles[k];
        out_due[k] = $realtime + out_delay_ns[k];
      end
    end

    // Raise, hold and drop inbound requests
    for (int k = 0; k < CHANNELS; k++) begin
      if (in_release_count[k] > 0) begin
        in_release_count[k]--;
        if (in_release_count[k] == 0) chan_in_req[k] = 0;
      end else if (!chan_in_req[k] && in_requests[k] < in_raise_count[k] && chan_in_ack[k] === 1'b0) begin
        chan_in_req[k] = 1;
        in_requests[k]++;
      end else if (chan_in_req[k] && chan_in_ack[k] === 1'b1 && !in_hold[k]) begin
        if (in_release_cycles[k] <= 1) chan_in_req[k] = 0;
        else in_release_count[k] = in_release_cycles[k] - 1;
      end
    end

    // Remember what the block sees at the next edge
    out_req_seen = chan_out_req;
    out_ack_seen = chan_out_ack;
    in_req_seen = chan_in_req;
    in_ack_seen = chan_in_ack;
  end

endmodule
