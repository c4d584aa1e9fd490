// Scan shift through every chain

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 21;
  localparam int RING_CHAIN = 20;
  localparam time PERIOD = 10_000;
  localparam time RING_OFFSET = 2_300;
  localparam int EXTRA_CYCLES = 256;
  localparam int REPORT_LIMIT = 10;

  logic clk_la = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b1;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  logic [15:0] chan_out_req;
  logic [15:0] chan_in_ack;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  int chain_length [CHAINS];
  bit falling_first [CHAINS];
  int shift_cycles;
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  bit shifting = 1'b0;

  always #(PERIOD / 2) clk_la = ~clk_la;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) clk_ring = ~clk_ring;
  end

  foraker_ela dut (
    .clk_la         (clk_la),
    .clk_ring       (clk_ring),
    .rst_la_n       (1'b1),
    .rst_ring_n     (1'b1),
    .obs0_valid     (1'b0),
    .obs0_tag       (8'h00),
    .obs0_data      (64'h0),
    .obs1_valid     (1'b0),
    .obs1_tag       (8'h00),
    .obs1_data      (64'h0),
    .obs2_valid     (1'b0),
    .obs2_tag       (8'h00),
    .obs2_data      (64'h0),
    .obs3_valid     (1'b0),
    .obs3_tag       (8'h00),
    .obs3_data      (64'h0),
    .obs4_valid     (1'b0),
    .obs4_tag       (8'h00),
    .obs4_data      (64'h0),
    .obs5_valid     (1'b0),
    .obs5_tag       (8'h00),
    .obs5_data      (64'h0),
    .obs6_valid     (1'b0),
    .obs6_tag       (8'h00),
    .obs6_data      (64'h0),
    .obs7_valid     (1'b0),
    .obs7_tag       (8'h00),
    .obs7_data      (64'h0),
    .chan_out_req   (chan_out_req),
    .chan_out_ack   (16'h0),
    .chan_in_req    (16'h0),
    .chan_in_ack    (chan_in_ack),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Read the chain list: chain, position, instance, edge, clock
  function automatic void read_chains(string path);
    int file;
    int chain;
    int position;
    string flop;
    string flop_edge;
    string flop_clock;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open the chain list %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s %s %s", chain, position, flop, flop_edge, flop_clock) != 5) continue;
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan: chain %0d in the list is out of range", chain);
      end
      if (position != chain_length[chain]) begin
        $fatal(1, "scan: chain %0d lists position %0d after %0d entries", chain, position, chain_length[chain]);
      end
      if (position == 0) falling_first[chain] = (flop_edge == "fall");
      if ((chain == RING_CHAIN) != (flop_clock == "clk_ring")) begin
        $fatal(1, "scan: chain %0d holds %s on %s", chain, flop, flop_clock);
      end
      chain_length[chain]++;
    end
    $fclose(file);
  endfunction

  // Step one chain's pattern generator
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Drive a quarter period after the edge and sample three quarters after it
  task automatic shift_domain(input bit ring);
    bit value;
    forever begin
      if (ring) @(posedge clk_ring);
      else @(posedge clk_la);
      if (!shifting) continue;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) != ring) continue;
        value = next_bit(chain);
        scan_in[chain] = value;
        pattern[chain].push_back(value);
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) != ring) continue;
        observed[chain].push_back(scan_out[chain]);
      end
    end
  endtask

  initial fork
    shift_domain(1'b0);
    shift_domain(1'b1);
  join_none

  initial begin
    string path;
    int longest;
    int failures;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: give the chain list as +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      lfsr[chain] = 32'h1 + 32'(chain) * 32'h9e37_79b9;
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $fatal(1, "scan: chain %0d is empty in %s", chain, path);
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    shift_cycles = longest + EXTRA_CYCLES;
    $display("scan: %0d chains, the longest %0d flops, shifting %0d cycles", CHAINS, longest, shift_cycles);

    // Shift with scan_en held high
    repeat (2) @(posedge clk_la);
    shifting = 1'b1;
    while (observed[0].size() < shift_cycles || observed[RING_CHAIN].size() < shift_cycles) begin
      @(posedge clk_la);
    end
    shifting = 1'b0;

    // Compare each chain's output with its input, delayed by its length and inverted once a flop
    // A falling-edge first flop takes its bit half a period after it is driven, so that chain is a cycle shorter here.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int errors;
      bit invert;
      delay = chain_length[chain] - (falling_first[chain] ? 1 : 0);
      invert = chain_length[chain] % 2;
      errors = 0;
      for (int cycle = delay; cycle < shift_cycles; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("scan: chain %0d cycle %0d gave %b for %b", chain, cycle, observed[chain][cycle],
                     pattern[chain][cycle - delay] ^ invert);
          end
        end
      end
      $display("scan: chain %0d, %0d flops%s, %0d bits compared, %0d wrong", chain, chain_length[chain],
               falling_first[chain] ? " from a falling-edge flop" : "", shift_cycles - delay, errors);
      if (errors != 0) failures++;
    end
    if (failures != 0) begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan: PASS, every chain shifts");
    end
    $finish;
  end

endmodule
