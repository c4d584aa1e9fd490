// Ring to register hub bridge

module ela_ring_bridge (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        rst_la_in_ring,

  input  logic        cmd_push,
  input  logic        cmd_push_write,
  input  logic        cmd_push_close,
  input  logic [15:0] cmd_push_addr,
  input  logic [15:0] cmd_push_wdata,
  input  logic [1:0]  cmd_push_tag,
  output logic        cmd_room,
  output logic [3:0]  cmd_queued,

  output logic        resp_valid,
  output logic [15:0] resp_rdata,
  output logic        resp_addr_error,
  output logic        resp_busy,
  output logic [1:0]  resp_tag,
  input  logic        resp_pop,

  input  logic        clk_la,
  input  logic        rst_la,
  input  logic        rst_ring_in_la,

  output logic        bus_cmd_valid,
  output logic        bus_cmd_write,
  output logic [15:0] bus_cmd_addr,
  output logic [15:0] bus_cmd_wdata,
  input  logic        bus_reply_valid,
  input  logic [15:0] bus_reply_rdata,
  input  logic        bus_reply_addr_error,
  input  logic        bus_reply_busy
);

  localparam int CMD_DEPTH  = 8;
  localparam int CMD_BITS   = 36;
  localparam int HOLD_DEPTH = 8;
  localparam int RESP_DEPTH = 8;
  localparam int RESP_BITS  = 20;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic ring_side_rst;
  logic ring_side_ready;
  logic la_side_rst;
  logic la_pointer_clear;

  logic [CMD_BITS-1:0]  cmd_mem [CMD_DEPTH];
  logic [3:0]           cmd_wptr;
  logic [3:0]           cmd_wptr_gray;
  logic [3:0]           cmd_wptr_gray_la;
  logic [3:0]           cmd_rptr;
  logic [3:0]           cmd_rptr_gray;
  logic [3:0]           cmd_rptr_gray_ring;
  logic [3:0]           cmd_used;
  logic                 cmd_ready_la;

  logic [RESP_BITS-1:0] resp_mem [RESP_DEPTH];
  logic [3:0]           resp_wptr;
  logic [3:0]           resp_wptr_gray;
  logic [3:0]           resp_wptr_gray_ring;
  logic [3:0]           resp_rptr;
  logic [3:0]           resp_rptr_next;
  logic [3:0]           resp_rptr_gray;
  logic [3:0]           resp_rptr_gray_la;
  logic [3:0]           resp_used;
  logic                 resp_room;
  logic [RESP_BITS-1:0] resp_head;

  logic [CMD_BITS-1:0]  cmd_head;
  logic [1:0]           head_tag;
  logic                 head_write;
  logic                 head_close;
  logic [15:0]          head_addr;
  logic [15:0]          head_wdata;

  logic [15:0]          hold_addr [HOLD_DEPTH];
  logic [15:0]          hold_wdata [HOLD_DEPTH];
  logic [3:0]           hold_count;
  logic [2:0]           hold_index;
  logic                 hold_issue;

  logic                 outstanding;
  logic                 outstanding_write;
  logic [1:0]           outstanding_tag;
  logic                 reply_push;
  logic                 la_ready;
  logic                 bus_free;
  logic                 take_write;
  logic                 take_close;
  logic                 take_read;
  logic                 issue_write;
  logic                 launch;
  logic                 pop;

  // Either reset clears both sides so the pointers always agree
  assign ring_side_rst = rst_ring | rst_la_in_ring;
  assign la_side_rst   = rst_la | rst_ring_in_la;

  // Clear the clk_la pointers only once the ring side is in reset. The clk_la
  // side enters reset up to three clk_ring periods earlier, and a clear then
  // would show the running ring side pointers that moved backwards.
  always_ff @(posedge clk_ring) begin
    ring_side_ready <= ~ring_side_rst;
  end

  ela_reset_sync u_pointer_clear (
    .clk      (clk_la),
    .rst_n_in (ring_side_ready),
    .rst      (la_pointer_clear)
  );

  // Queue commands, one entry a clk_ring cycle, so the Gray pointer moves
  // one step at a time
  always_ff @(posedge clk_ring) begin
    if (cmd_push) begin
      cmd_mem[cmd_wptr[2:0]] <= {cmd_push_tag, cmd_push_write, cmd_push_close, cmd_push_addr, cmd_push_wdata};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_side_rst) begin
      cmd_wptr      <= 4'd0;
      cmd_wptr_gray <= 4'd0;
    end else if (cmd_push) begin
      cmd_wptr      <= cmd_wptr + 4'd1;
      cmd_wptr_gray <= to_gray(cmd_wptr + 4'd1);
    end
  end

  ela_sync #(.WIDTH(4)) u_cmd_rptr_sync (
    .clk (clk_ring),
    .d   (cmd_rptr_gray),
    .q   (cmd_rptr_gray_ring)
  );

  assign cmd_used = cmd_wptr - from_gray(cmd_rptr_gray_ring);
  assign cmd_room = ~ring_side_rst & (cmd_used != 4'(CMD_DEPTH));
  assign cmd_queued = cmd_used;

  // Take commands on the clk_la side
  ela_sync #(.WIDTH(4)) u_cmd_wptr_sync (
    .clk (clk_la),
    .d   (cmd_wptr_gray),
    .q   (cmd_wptr_gray_la)
  );

  ela_sync #(.WIDTH(4)) u_resp_rptr_sync (
    .clk (clk_la),
    .d   (resp_rptr_gray),
    .q   (resp_rptr_gray_la)
  );

  assign cmd_ready_la = cmd_wptr_gray_la != cmd_rptr_gray;
  assign cmd_head     = cmd_mem[cmd_rptr[2:0]];
  assign head_tag     = cmd_head[35:34];
  assign head_write   = cmd_head[33];
  assign head_close   = cmd_head[32];
  assign head_addr    = cmd_head[31:16];
  assign head_wdata   = cmd_head[15:0];

  // Keep room for two replies, judged a cycle late: the one of the command in
  // flight and the one of the next command
  assign reply_push = outstanding & bus_reply_valid & ~outstanding_write;
  assign resp_used  = resp_wptr + {3'd0, reply_push} - from_gray(resp_rptr_gray_la);

  always_ff @(posedge clk_la) begin
    resp_room <= resp_used < 4'(RESP_DEPTH - 1);
  end

  // Collect the writes of a packet and issue them only after its closing
  // entry says commit. Reads go to the hub at once.
  always_ff @(posedge clk_la) begin
    la_ready <= ~la_side_rst & ~la_pointer_clear;
  end

  assign bus_free    = ~outstanding | bus_reply_valid;
  assign take_write  = la_ready & cmd_ready_la & ~hold_issue & head_write & ~head_close;
  assign take_close  = la_ready & cmd_ready_la & ~hold_issue & head_close;
  assign take_read   = la_ready & cmd_ready_la & ~hold_issue & ~head_write & ~head_close & bus_free & resp_room;
  assign issue_write = la_ready & hold_issue & bus_free;
  assign launch      = take_read | issue_write;
  assign pop         = take_write | take_close | take_read;

  always_ff @(posedge clk_la) begin
    if (take_write) begin
      hold_addr[hold_count[2:0]]  <= head_addr;
      hold_wdata[hold_count[2:0]] <= head_wdata;
    end
  end

  always_ff @(posedge clk_la) begin
    if (la_side_rst) begin
      hold_count <= 4'd0;
      hold_index <= 3'd0;
      hold_issue <= 1'b0;
    end else if (take_write) begin
      hold_count <= hold_count + 4'd1;
    end else if (take_close) begin
      hold_index <= 3'd0;
      hold_issue <= head_wdata[0] & (hold_count != 4'd0);
      if (!head_wdata[0]) begin
        hold_count <= 4'd0;
      end
    end else if (issue_write) begin
      hold_index <= hold_index + 3'd1;
      if ({1'b0, hold_index} + 4'd1 == hold_count) begin
        hold_issue <= 1'b0;
        hold_count <= 4'd0;
      end
    end
  end

  // Hand one command at a time to the hub
  always_ff @(posedge clk_la) begin
    if (la_side_rst) begin
      bus_cmd_valid <= 1'b0;
    end else begin
      bus_cmd_valid <= launch;
    end
  end

  always_ff @(posedge clk_la) begin
    if (la_pointer_clear) begin
      cmd_rptr      <= 4'd0;
      cmd_rptr_gray <= 4'd0;
    end else if (pop) begin
      cmd_rptr      <= cmd_rptr + 4'd1;
      cmd_rptr_gray <= to_gray(cmd_rptr + 4'd1);
    end
  end

  // The hub takes the command in the cycle of bus_cmd_valid, so the command
  // registers follow the next candidate, a held write or a queued entry, and
  // only the kind and tag are kept for the reply
  always_ff @(posedge clk_la) begin
    if (hold_issue || cmd_ready_la) begin
      bus_cmd_write <= hold_issue;
      bus_cmd_addr  <= hold_issue ? hold_addr[hold_index] : head_addr;
      bus_cmd_wdata <= hold_issue ? hold_wdata[hold_index] : head_wdata;
    end
  end

  always_ff @(posedge clk_la) begin
    if (launch) begin
      outstanding_write <= hold_issue;
      outstanding_tag   <= head_tag;
    end
  end

  // Queue the reply of a read for the ring, the node answers writes itself
  always_ff @(posedge clk_la) begin
    if (la_side_rst) begin
      outstanding <= 1'b0;
    end else if (launch) begin
      outstanding <= 1'b1;
    end else if (bus_reply_valid) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk_la) begin
    if (la_pointer_clear) begin
      resp_wptr      <= 4'd0;
      resp_wptr_gray <= 4'd0;
    end else if (reply_push) begin
      resp_wptr      <= resp_wptr + 4'd1;
      resp_wptr_gray <= to_gray(resp_wptr + 4'd1);
    end
  end

  always_ff @(posedge clk_la) begin
    if (reply_push) begin
      resp_mem[resp_wptr[2:0]] <= {outstanding_tag, bus_reply_busy, bus_reply_addr_error, bus_reply_rdata};
    end
  end

  // Present the oldest reply on the ring side
  ela_sync #(.WIDTH(4)) u_resp_wptr_sync (
    .clk (clk_ring),
    .d   (resp_wptr_gray),
    .q   (resp_wptr_gray_ring)
  );

  assign resp_valid     = ~ring_side_rst & (resp_wptr_gray_ring != resp_rptr_gray);
  assign resp_rptr_next = resp_rptr + {3'd0, resp_pop & resp_valid};

  // Register the head entry until it is valid, and again after each pop,
  // which ends the crossing path at a register. An entry is written at least
  // a clk_ring period before the synchronized pointer shows it.
  always_ff @(posedge clk_ring) begin
    if (!resp_valid || resp_pop) begin
      resp_head <= resp_mem[resp_rptr_next[2:0]];
    end
  end

  assign resp_tag        = resp_head[19:18];
  assign resp_busy       = resp_head[17];
  assign resp_addr_error = resp_head[16];
  assign resp_rdata      = resp_head[15:0];

  always_ff @(posedge clk_ring) begin
    if (ring_side_rst) begin
      resp_rptr      <= 4'd0;
      resp_rptr_gray <= 4'd0;
    end else begin
      resp_rptr      <= resp_rptr_next;
      resp_rptr_gray <= to_gray(resp_rptr_next);
    end
  end

endmodule
