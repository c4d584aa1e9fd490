// Register ring node

module ela_ring_node #(
  parameter logic [3:0] NODE_ID      = 4'h0,
  parameter int         CMP_PER_PORT = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        la_in_reset,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        cmd_push,
  output logic        cmd_push_write,
  output logic        cmd_push_close,
  output logic [15:0] cmd_push_addr,
  output logic [15:0] cmd_push_wdata,
  output logic [1:0]  cmd_push_tag,
  input  logic        cmd_room,
  input  logic [3:0]  cmd_queued,

  input  logic        resp_valid,
  input  logic [15:0] resp_rdata,
  input  logic        resp_addr_error,
  input  logic        resp_busy,
  input  logic [1:0]  resp_tag,
  output logic        resp_pop
);

  // Check a write address against the register map. Writes are checked here
  // because the status slot of an eight-word write leaves the node before
  // the clk_la side could have answered all eight.
  function automatic logic writable(input logic [15:0] address);
    if (address < 16'h0400) begin
      return (32'(address[6:4]) < CMP_PER_PORT) && (address[3:0] <= 4'd9);
    end
    if (address < 16'h0480) begin
      return address[2:0] <= 3'd4;
    end
    if (address == 16'h0480 || address[15:3] == 13'h0091) begin
      return 1'b1;
    end
    if (address >= 16'h04A0 && address < 16'h04E0) begin
      return address[2:0] <= 3'd5;
    end
    if (address[15:6] == 10'h014) begin
      return address[2:0] == 3'd3;
    end
    return 1'b0;
  endfunction

  localparam int DEPTH = 8;
  localparam int LAST = DEPTH - 1;

  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_READ  = 4'd2;
  localparam int MAX_WRITE = 8;

  typedef enum logic [1:0] {
    KIND_PASS,
    KIND_HEADER,
    KIND_SLOT,
    KIND_STATUS
  } kind_t;

  logic [DEPTH-1:0]       stage_valid;
  logic [DEPTH-1:0][15:0] stage_data;
  kind_t                  stage_kind [LAST];
  logic [LAST-1:0]        stage_la_reset;

  logic        synced;
  logic        accept;
  logic        header_in;
  logic        ours_in;
  logic [8:0]  pos_in;
  kind_t       kind_in;

  logic [8:0]  run_pos;
  logic        run_ours;
  logic        run_write;
  logic [7:0]  run_length;
  logic [1:0]  in_pid;
  logic        run_cut;

  logic        issue_active;
  logic [15:0] issue_addr;
  logic [7:0]  issue_left;
  logic        issue_read;

  logic        write_open;
  logic        write_too_long;
  logic        write_failed;
  logic        write_error;
  logic        write_la_reset;
  logic        write_pushed;
  logic        write_behind;
  logic [15:0] write_addr;
  logic        write_word;
  logic        write_push;
  logic        write_end;
  logic        write_exact;
  logic        write_good;
  logic [15:0] write_status;
  logic        close_pending;
  logic        close_commit;
  logic        close_push;

  logic        out_open;
  logic [1:0]  out_pid;
  logic        out_write;
  logic [7:0]  out_taken;
  logic [7:0]  out_slot;
  logic        out_missed;
  logic        out_addr_error;
  logic        out_busy;
  logic        out_la_reset;

  logic        at_header;
  logic        at_slot;
  logic        at_status;
  logic        status_exact;
  logic [1:0]  resp_distance;
  logic        resp_current;
  logic        resp_stale;
  logic        resp_fill;
  logic        resp_take;
  logic        seen_la_reset;
  logic [15:0] status_word;
  logic [15:0] out_word;
  logic [15:0] second_word;

  // Start after a gap so that the tail of a cut packet is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
    end else if (!ring_in_valid) begin
      synced <= 1'b1;
    end
  end

  assign accept    = ring_in_valid & synced;
  assign header_in = accept & ~stage_valid[0];
  assign ours_in   = header_in
                   & (ring_in_data[11:8] == NODE_ID)
                   & ((ring_in_data[15:12] == CMD_WRITE) | (ring_in_data[15:12] == CMD_READ))
                   & (ring_in_data[7:0] != 8'd0);
  assign pos_in    = header_in ? 9'd0 : run_pos + {8'd0, run_pos != 9'd511};

  // Classify the incoming word
  always_comb begin
    kind_in = KIND_PASS;
    if (ours_in) begin
      kind_in = KIND_HEADER;
    end else if (accept && run_ours) begin
      if (pos_in == {1'b0, run_length} + 9'd2) begin
        kind_in = KIND_STATUS;
      end else if (!run_write && pos_in >= 9'd2 && pos_in < {1'b0, run_length} + 9'd2) begin
        kind_in = KIND_SLOT;
      end
    end
  end

  // Track the run
  always_ff @(posedge clk) begin
    if (rst) begin
      run_pos    <= 9'd0;
      run_ours   <= 1'b0;
      run_write  <= 1'b0;
      run_length <= 8'd0;
      in_pid     <= 2'd0;
    end else if (accept) begin
      run_pos <= pos_in;
      if (header_in) begin
        run_ours   <= ours_in;
        run_write  <= ring_in_data[15:12] == CMD_WRITE;
        run_length <= ring_in_data[7:0];
        in_pid     <= in_pid + {1'b0, ours_in};
      end
    end
  end

  // Issue reads as soon as the address is known
  // A read run that ends short stops issuing in its first idle cycle. Reads
  // issued past the cut would all come back stale, and a long enough backlog
  // of them outlives the two-bit packet number.
  assign run_cut    = run_ours & ~accept & (run_pos < {1'b0, run_length} + 9'd2);
  assign issue_read = issue_active & ~run_cut & cmd_room & ~close_pending;

  always_ff @(posedge clk) begin
    if (rst || ours_in || la_in_reset || run_cut) begin
      issue_active <= 1'b0;
    end else if (accept && run_ours && !run_write && pos_in == 9'd1) begin
      issue_active <= 1'b1;
    end else if (issue_read && issue_left == 8'd1) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && run_ours && pos_in == 9'd1) begin
      issue_addr <= ring_in_data;
      issue_left <= run_length;
    end else if (issue_read) begin
      issue_addr <= issue_addr + 16'd1;
      issue_left <= issue_left - 8'd1;
    end
  end

  // Queue write data as it passes, and close the packet with an entry that
  // commits the writes only for a run of the right length
  assign write_word  = write_open & ~write_too_long & accept
                     & (pos_in >= 9'd2) & (pos_in < {1'b0, run_length} + 9'd2);
  assign write_push  = write_word & ~write_failed & ~close_pending & cmd_room & ~la_in_reset;
  assign write_end   = write_open & (~accept | (pos_in > {1'b0, run_length} + 9'd2));
  assign write_exact = write_open & ~accept & (run_pos == {1'b0, run_length} + 9'd2);
  assign write_good  = write_exact & ~write_failed & ~write_la_reset & ~la_in_reset;
  assign close_push  = (close_pending | (write_end & write_pushed)) & cmd_room & ~la_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_open <= 1'b0;
    end else if (accept && run_ours && run_write && pos_in == 9'd1) begin
      write_open <= 1'b1;
    end else if (write_end) begin
      write_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && run_ours && pos_in == 9'd1) begin
      write_addr     <= ring_in_data;
      write_too_long <= run_length > 8'(MAX_WRITE);
      write_failed   <= 1'b0;
      write_error    <= run_length > 8'(MAX_WRITE);
      write_la_reset <= la_in_reset;
      write_pushed   <= 1'b0;
      write_behind   <= cmd_queued > 4'd2;
    end else begin
      write_la_reset <= write_la_reset | la_in_reset;
      write_pushed   <= write_pushed | write_push;
      if (write_word) begin
        write_addr   <= write_addr + 16'd1;
        write_failed <= write_failed | ~write_push;
        write_error  <= write_error | ~writable(write_addr);
      end
    end
  end

  // Hold the closing entry while the queue is full
  always_ff @(posedge clk) begin
    if (rst || la_in_reset) begin
      close_pending <= 1'b0;
    end else if (write_end && write_pushed && !close_push) begin
      close_pending <= 1'b1;
      close_commit  <= write_good;
    end else if (close_push) begin
      close_pending <= 1'b0;
    end
  end

  // Answer a write as its status slot leaves the first stage
  // More than two commands of earlier packets still queued when the packet
  // arrived can delay its writes past the status word, so they set not ready
  // in time. Up to two fit in the margin, and the synchronized read pointer
  // can show that many already taken entries as queued.
  always_comb begin
    if (write_la_reset || la_in_reset) begin
      write_status = 16'h0011;
    end else if (write_failed) begin
      write_status = 16'h0009;
    end else begin
      write_status = {12'd0, write_behind, 1'b0, write_error, 1'b1};
    end
  end

  // Send commands to the bridge
  always_comb begin
    cmd_push       = issue_read | write_push | close_push;
    cmd_push_write = ~issue_read;
    cmd_push_close = close_push;
    cmd_push_addr  = issue_read ? issue_addr : write_addr;
    cmd_push_wdata = close_push ? {15'd0, close_pending ? close_commit : write_good} : ring_in_data;
    cmd_push_tag   = in_pid;
  end

  // Match read replies to the packet at the output
  // Replies carry the two-bit number of their packet. A reply of the next
  // packet waits for its header, and one of an older packet, or one that
  // comes after its slot has passed, is dropped.
  assign at_header     = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_HEADER);
  assign at_slot       = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_SLOT);
  assign at_status     = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_STATUS);
  assign status_exact  = at_status & ~stage_valid[LAST-2];
  assign resp_distance = resp_tag - out_pid;
  assign resp_current  = resp_valid & out_open & (resp_distance == 2'd0);
  assign resp_stale    = resp_valid & (resp_distance[1] | (~out_open & (resp_distance == 2'd0)));
  assign resp_fill     = resp_current & at_slot & (out_taken == out_slot);
  assign resp_take     = resp_current & ((out_taken != out_slot) | at_slot);
  assign resp_pop      = resp_stale | resp_take;

  // Open a packet at its header, close it at its status slot or at the end
  // of a cut run, whose later replies are then dropped as stale
  always_ff @(posedge clk) begin
    if (rst) begin
      out_open   <= 1'b0;
      out_pid    <= 2'd0;
      out_write  <= 1'b0;
    end else if (at_header) begin
      out_open   <= 1'b1;
      out_pid    <= out_pid + 2'd1;
      out_write  <= stage_data[LAST-1][15:12] == CMD_WRITE;
    end else if (at_status || !stage_valid[LAST-1]) begin
      out_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_header) begin
      out_taken      <= 8'd0;
      out_slot       <= 8'd0;
      out_missed     <= 1'b0;
      out_addr_error <= 1'b0;
      out_busy       <= 1'b0;
      out_la_reset   <= stage_la_reset[LAST-1] | la_in_reset;
    end else begin
      out_taken      <= out_taken + {7'd0, resp_take};
      out_slot       <= out_slot + {7'd0, at_slot};
      out_missed     <= out_missed | (at_slot & ~resp_fill);
      out_addr_error <= out_addr_error | (resp_fill & resp_addr_error);
      out_busy       <= out_busy | (resp_fill & resp_busy);
      out_la_reset   <= out_la_reset | (stage_valid[LAST-1] & stage_la_reset[LAST-1]) | la_in_reset;
    end
  end

  // Build the status word of a read
  // A write's status word is already in place, unless clk_la went into reset.
  assign seen_la_reset = out_la_reset | stage_la_reset[LAST-1] | la_in_reset;

  always_comb begin
    if (seen_la_reset) begin
      status_word = 16'h0011;
    end else if (out_write) begin
      status_word = stage_data[LAST-1];
    end else begin
      status_word = {12'd0, out_missed, out_busy, out_addr_error, 1'b1};
    end
  end

  // Fill slots and the status slot
  always_comb begin
    out_word = stage_data[LAST-1];
    if (at_slot) begin
      out_word = resp_fill ? resp_rdata : 16'd0;
    end else if (status_exact) begin
      out_word = status_word;
    end
  end

  // Pass every word through the fixed path
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], accept};
    end
  end

  assign second_word = write_exact ? write_status : stage_data[0];

  always_ff @(posedge clk) begin
    stage_data[0]     <= ring_in_data;
    stage_kind[0]     <= kind_in;
    stage_la_reset[0] <= la_in_reset;
    stage_data[1]     <= second_word;
    stage_kind[1]     <= stage_kind[0];
    stage_la_reset[1] <= stage_la_reset[0];
    for (int s = 2; s < LAST; s++) begin
      stage_data[s]     <= stage_data[s-1];
      stage_kind[s]     <= stage_kind[s-1];
      stage_la_reset[s] <= stage_la_reset[s-1];
    end
    stage_data[LAST] <= out_word;
  end

  assign ring_out_valid = stage_valid[LAST];
  assign ring_out_data  = stage_data[LAST];

endmodule
