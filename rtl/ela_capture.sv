// Capture writer and buffer reader

module ela_capture #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cap_valid,
  input  logic [63:0]  cap_data,
  input  logic [7:0]   cap_tag,
  input  logic [7:0]   cap_hits,

  input  logic         seq_write,
  input  logic         seq_trigger,
  input  logic         seq_start,
  input  logic         seq_running,
  input  logic [47:0]  ts,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [15:0]  req_wdata,
  output logic         rsp_valid,
  output logic [15:0]  rsp_rdata,
  output logic         rsp_addr_error,
  output logic         rsp_busy,

  output logic [1:0]   sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wd,
  input  logic [127:0] sram_rd0,
  input  logic [127:0] sram_rd1
);

  localparam int STAGES = 5;
  localparam logic [12:0] STATUS_BLOCK = 13'(32'h0500 / 8 + PORT);
  localparam logic [3:0]  BUFFER_BLOCK = 4'(8 + PORT);

  logic [STAGES-2:0] line_valid;
  logic [STAGES-1:0] line_valid_in;
  logic [79:0]       line_sample;

  logic [3:0]  decision_transport;
  logic        decision_trigger;
  logic        decision_running;
  logic        start;
  logic        write;
  logic        write_next;
  logic [8:0]  wr_ptr_next;
  logic [47:0] ts_local;

  logic [8:0]  wr_ptr;
  logic        wrapped;
  logic        trigger_valid;
  logic [8:0]  trigger_index;
  logic        trigger_written;
  logic        trigger_overwritten;
  logic        capture_enable;

  logic        trigger_take;
  logic        trigger_entry_hit;

  logic        status_hit;
  logic        buffer_hit;
  logic [2:0]  status_word;
  logic [15:0] status_data;
  logic        read_new;
  logic        read_pending;
  logic        read_pending_next;
  logic [8:0]  read_entry;
  logic [8:0]  read_entry_next;
  logic [15:0] read_select;
  logic        read_issue;
  logic        read_launched;
  logic [7:0]  macro_addr;
  logic [1:0]  macro_ce;
  logic [15:0] read_data;

  // Sample delay line
  assign line_valid_in = {line_valid, cap_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= line_valid_in[STAGES-2:0];
    end
  end

  // Clock each data stage only behind a valid sample
  for (genvar s = 0; s < STAGES; s++) begin : g_line
    logic [79:0] sample_in;
    logic [79:0] sample;
    logic        stage_clk;

    if (s == 0) begin : g_head
      assign sample_in = {cap_data, cap_tag, cap_hits};
    end else begin : g_tail
      assign sample_in = g_line[s-1].sample;
    end

    ela_clock_gate u_gate (
      .clk     (clk),
      .en      (line_valid_in[s] | rst),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sample <= sample_in;
    end
  end

  assign line_sample = g_line[STAGES-1].sample;

  // Bring the sequencer decisions over in two hops
  // The write decision is taken a stage early, and a START clears the status
  // as it leaves the first hop.
  assign write_next = line_valid[STAGES-2] & decision_transport[3] & capture_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_transport <= 4'd0;
      write              <= 1'b0;
      decision_trigger   <= 1'b0;
      decision_running   <= 1'b0;
    end else begin
      decision_transport <= {seq_write, seq_trigger, seq_start, seq_running};
      write              <= write_next;
      decision_trigger   <= decision_transport[2];
      decision_running   <= decision_transport[0];
    end
  end

  assign start = decision_transport[1];

  // Keep a local timestamp copy
  always_ff @(posedge clk) begin
    ts_local <= ts;
  end

  // Track the trigger entry
  assign trigger_take      = decision_trigger & ~trigger_valid;
  assign trigger_entry_hit = write & trigger_valid & (wr_ptr == trigger_index);

  // Update pointer, wrap and trigger status
  // A START can meet the last write of the old run, which is then not counted.
  assign wr_ptr_next = start ? 9'd0 : wr_ptr + {8'd0, write};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 9'd0;
    end else begin
      wr_ptr <= wr_ptr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      wrapped             <= 1'b0;
      trigger_valid       <= 1'b0;
      trigger_index       <= 9'd0;
      trigger_written     <= 1'b0;
      trigger_overwritten <= 1'b0;
    end else begin
      wrapped             <= wrapped | (write & (wr_ptr == 9'd511));
      trigger_valid       <= trigger_valid | trigger_take;
      trigger_written     <= trigger_written | (trigger_take & write) | trigger_entry_hit;
      trigger_overwritten <= trigger_overwritten | (trigger_entry_hit & trigger_written);
      if (trigger_take) begin
        trigger_index <= wr_ptr;
      end
    end
  end

  // Choose the macro access a cycle ahead, a write before a waiting read
  assign read_issue = read_pending & ~write;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 2'b00;
    end else if (write_next) begin
      macro_ce <= {wr_ptr_next[0], ~wr_ptr_next[0]};
    end else begin
      macro_ce <= {2{read_pending_next}} & {read_entry_next[0], ~read_entry_next[0]};
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= write_next ? wr_ptr_next[8:1] : read_entry_next[8:1];
  end

  // Launch macro inputs on the falling edge, straight from registers
  always_ff @(negedge clk) begin
    sram_wd   <= {line_sample, ts_local};
    sram_we   <= write;
    sram_addr <= macro_addr;
    sram_ce   <= macro_ce;
  end

  // Decode register requests
  assign status_hit  = req_addr[15:3] == STATUS_BLOCK;
  assign buffer_hit  = req_addr[15:12] == BUFFER_BLOCK;
  assign status_word = req_addr[2:0];

  always_comb begin
    case (status_word)
      3'd0:    status_data = {7'd0, wr_ptr};
      3'd1:    status_data = {7'd0, trigger_index};
      3'd2:    status_data = {12'd0, trigger_written, trigger_overwritten, trigger_valid, wrapped};
      3'd3:    status_data = {15'd0, capture_enable};
      default: status_data = 16'd0;
    endcase
  end

  // Capture enable register
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable <= 1'b1;
    end else if (req_valid && status_hit && req_write && status_word == 3'd3) begin
      capture_enable <= req_wdata[0];
    end
  end

  // Hold a buffer read until the macros are free
  assign read_new          = req_valid & buffer_hit & ~req_write & ~decision_running;
  assign read_pending_next = read_new | (read_pending & ~read_issue);
  assign read_entry_next   = (req_valid && buffer_hit) ? req_addr[11:3] : read_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= read_entry_next;
    if (req_valid && buffer_hit) begin
      read_select <= 16'd1 << req_addr[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_launched <= 1'b0;
    end else begin
      read_launched <= read_issue;
    end
  end

  // Narrow the macro output to the requested word
  // Address bits [3:0] pick the macro and the word. They are kept one-hot, so
  // no select bit drives more than 16 gates.
  always_comb begin
    read_data = 16'd0;
    for (int w = 0; w < 8; w++) begin
      read_data = read_data | ({16{read_select[w]}} & sram_rd0[16*w +: 16]);
      read_data = read_data | ({16{read_select[8+w]}} & sram_rd1[16*w +: 16]);
    end
  end

  // Answer the request
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_launched | (req_valid & (status_hit | (buffer_hit & (req_write | decision_running))));
    end
  end

  // Hold the answer at zero between responses because the hub ORs all units
  always_ff @(posedge clk) begin
    if (read_launched) begin
      rsp_rdata      <= read_data;
      rsp_addr_error <= 1'b0;
      rsp_busy       <= 1'b0;
    end else if (req_valid && status_hit) begin
      rsp_rdata      <= req_write ? 16'd0 : status_data;
      rsp_addr_error <= req_write ? (status_word != 3'd3) : status_word[2];
      rsp_busy       <= 1'b0;
    end else if (req_valid && buffer_hit) begin
      rsp_rdata      <= 16'd0;
      rsp_addr_error <= req_write;
      rsp_busy       <= ~req_write & decision_running;
    end else begin
      rsp_rdata      <= 16'd0;
      rsp_addr_error <= 1'b0;
      rsp_busy       <= 1'b0;
    end
  end

endmodule
