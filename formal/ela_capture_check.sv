// Capture pointer properties

module ela_capture_check (
  input logic        clk,
  input logic        rst,
  input logic        cap_valid,
  input logic        seq_write,
  input logic        seq_trigger,
  input logic        seq_start,
  input logic        seq_running,
  input logic        req_valid,
  input logic        req_write,
  input logic [15:0] req_addr,
  input logic [15:0] req_wdata
);

  logic [1:0]   sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wd;
  logic         rsp_valid;
  logic [15:0]  rsp_rdata;
  logic         rsp_addr_error;
  logic         rsp_busy;

  ela_capture #(
    .PORT (0)
  ) u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cap_valid      (cap_valid),
    .cap_data       (64'd0),
    .cap_tag        (8'd0),
    .cap_hits       (8'd0),
    .seq_write      (seq_write),
    .seq_trigger    (seq_trigger),
    .seq_start      (seq_start),
    .seq_running    (seq_running),
    .ts             (48'd0),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .rsp_addr_error (rsp_addr_error),
    .rsp_busy       (rsp_busy),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wd        (sram_wd),
    .sram_rd0       (128'd0),
    .sram_rd1       (128'd0)
  );

  logic       past_valid;
  logic       start;
  logic       write;
  logic       trigger;
  logic       take;

  logic [8:0]  ref_ptr;
  logic [9:0]  ref_total;
  logic        ref_valid;
  logic [8:0]  ref_index;
  logic        ref_entry_written;
  logic [9:0]  ref_after;
  logic [10:0] ref_since_entry;
  logic        rst_prev;
  logic        write_prev;
  logic [8:0]  ptr_prev;

  // Start from reset
  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      assume (rst);
    end
  end

  // Count writes the way the specification states them
  // A START clears the counts for the sample behind it.
  assign start   = u_dut.start;
  assign write   = u_dut.write;
  assign trigger = u_dut.decision_trigger;
  assign take    = trigger & ~ref_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      ref_ptr           <= 9'd0;
      ref_total         <= 10'd0;
      ref_valid         <= 1'b0;
      ref_index         <= 9'd0;
      ref_entry_written <= 1'b0;
      ref_after         <= 10'd0;
    end else begin
      ref_ptr   <= ref_ptr + {8'd0, write};
      ref_total <= (ref_total == 10'd1023) ? ref_total : ref_total + {9'd0, write};
      ref_valid <= ref_valid | take;
      if (take) begin
        ref_index         <= ref_ptr;
        ref_entry_written <= write;
        ref_after         <= 10'd0;
      end else if (ref_valid && write && ref_after != 10'd1023) begin
        ref_after <= ref_after + 10'd1;
      end
    end
  end

  // Writes after the trigger entry, counting the entry itself
  assign ref_since_entry = {1'b0, ref_after} + {10'd0, ref_entry_written};

  always_ff @(posedge clk) begin
    rst_prev   <= rst;
    write_prev <= write;
    ptr_prev   <= ref_ptr;
  end

  // Check the status against the counts
  always_comb begin
    if (past_valid && !rst) begin
      assert (u_dut.wr_ptr == ref_ptr);
      assert (u_dut.wrapped == (ref_total >= 10'd512));
      assert (u_dut.trigger_valid == ref_valid);
      assert (!ref_valid || u_dut.trigger_index == ref_index);
      assert (u_dut.trigger_overwritten == (ref_valid && ref_since_entry >= 11'd513));
    end
  end

  // Check that every write, and nothing else, reaches the macros at its entry
  always_comb begin
    if (past_valid && !rst && !rst_prev) begin
      assert (sram_we == write_prev);
      if (write_prev) begin
        assert (sram_addr == ptr_prev[8:1]);
        assert (sram_ce == {ptr_prev[0], ~ptr_prev[0]});
      end
    end
  end

  // Hold the induction to reachable states
  always_comb begin
    if (past_valid && !rst) begin
      assert (ref_total == 10'd1023 || u_dut.wr_ptr == ref_total[8:0]);
      assert (!ref_valid || ref_since_entry >= 11'd1023
              || u_dut.wr_ptr - u_dut.trigger_index == ref_since_entry[8:0]);
      assert (u_dut.trigger_written == (ref_valid && ref_since_entry != 11'd0));
      assert (ref_valid || (ref_after == 10'd0 && !ref_entry_written));
    end
  end

endmodule
