// Four-state reset check

`timescale 1ps / 1ps

module xprop_tb;

  localparam time LA_HALF = 370;
  localparam time RING_HALF = 5000;
  localparam time RESET_LENGTH = 400_000;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_LA_CYCLES = 3000;
  localparam int REPORT_LIMIT = 10;

  logic clk_la = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_la_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic        obs_valid [8];
  logic [7:0]  obs_tag [8];
  logic [63:0] obs_data [8];

  logic [15:0] chan_out_req;
  logic [15:0] chan_out_ack = '0;
  logic [15:0] chan_in_req = '0;
  logic [15:0] chan_in_ack;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  logic checking_la = 1'b0;
  logic checking_ring = 1'b0;
  int unsigned checks = 0;
  int unsigned unknowns = 0;

  always #(LA_HALF) clk_la = ~clk_la;
  always #(RING_HALF) clk_ring = ~clk_ring;

  initial begin
    for (int port = 0; port < 8; port++) begin
      obs_valid[port] = 1'b0;
      obs_tag[port] = '0;
      obs_data[port] = '0;
    end
  end

  foraker_ela dut (
    .clk_la         (clk_la),
    .clk_ring       (clk_ring),
    .rst_la_n       (rst_la_n),
    .rst_ring_n     (rst_ring_n),
    .obs0_valid     (obs_valid[0]),
    .obs0_tag       (obs_tag[0]),
    .obs0_data      (obs_data[0]),
    .obs1_valid     (obs_valid[1]),
    .obs1_tag       (obs_tag[1]),
    .obs1_data      (obs_data[1]),
    .obs2_valid     (obs_valid[2]),
    .obs2_tag       (obs_tag[2]),
    .obs2_data      (obs_data[2]),
    .obs3_valid     (obs_valid[3]),
    .obs3_tag       (obs_tag[3]),
    .obs3_data      (obs_data[3]),
    .obs4_valid     (obs_valid[4]),
    .obs4_tag       (obs_tag[4]),
    .obs4_data      (obs_data[4]),
    .obs5_valid     (obs_valid[5]),
    .obs5_tag       (obs_tag[5]),
    .obs5_data      (obs_data[5]),
    .obs6_valid     (obs_valid[6]),
    .obs6_tag       (obs_tag[6]),
    .obs6_data      (obs_data[6]),
    .obs7_valid     (obs_valid[7]),
    .obs7_tag       (obs_tag[7]),
    .obs7_data      (obs_data[7]),
    .chan_out_req   (chan_out_req),
    .chan_out_ack   (chan_out_ack),
    .chan_in_req    (chan_in_req),
    .chan_in_ack    (chan_in_ack),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Report one unknown control output
  task automatic report(input string name, input logic [20:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xprop: %s is %b at %0t ps", name, value, $time);
    end
  endtask

  // Check the clk_la outputs between edges
  // Leave out scan_out, which shows the last flop of its chain; that flop need not have a
  // reset, and the scan outputs carry nothing outside scan shift.
  always @(negedge clk_la) begin
    if (checking_la) begin
      checks++;
      if ($isunknown(chan_out_req)) report("chan_out_req", 21'(chan_out_req));
      if ($isunknown(chan_in_ack)) report("chan_in_ack", 21'(chan_in_ack));
    end
  end

  // Check the clk_ring outputs between edges
  always @(negedge clk_ring) begin
    if (checking_ring) begin
      checks++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", 21'(ring_out_valid));
      if ($isunknown(ring_out_data)) report("ring_out_data", 21'(ring_out_data));
    end
  end

  // Reset from unknown registers, release, then watch the outputs
  initial begin
    $display("xprop: both resets low for %0t ps with every register unknown", RESET_LENGTH);
    #(RESET_LENGTH);
    rst_la_n = 1'b1;
    #(3 * LA_HALF + 113);
    rst_ring_n = 1'b1;
    $display("xprop: resets released at %0t ps", $time);
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_la);
        checking_la = 1'b1;
        $display("xprop: checking clk_la outputs from %0t ps", $time);
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_ring);
        checking_ring = 1'b1;
        $display("xprop: checking clk_ring outputs from %0t ps", $time);
      end
    join
    repeat (CHECK_LA_CYCLES) @(posedge clk_la);
    checking_la = 1'b0;
    checking_ring = 1'b0;
    if (checks == 0) begin
      $error("xprop: no output was checked");
    end else if (unknowns != 0) begin
      $error("xprop: %0d unknown control outputs in %0d checks", unknowns, checks);
    end else begin
      $display("xprop: PASS, no unknown control output in %0d checks", checks);
    end
    $finish;
  end

endmodule
