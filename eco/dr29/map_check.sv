// Read map of the ring node against the register hub

module ela_map_check #(
  parameter int CMP_PER_PORT = 8,
  localparam int PORTS = 8
) (
  input logic                   clk,
  input logic                   rst,

  input logic                   cmd_valid,
  input logic                   cmd_write,
  input logic [15:0]            cmd_addr,
  input logic [15:0]            cmd_wdata,

  input logic [PORTS-1:0]       obs_valid,
  input logic [PORTS-1:0][7:0]  obs_tag,
  input logic [PORTS-1:0][63:0] obs_data,
  input logic [79:0]            events,
  input logic                   seq_write,
  input logic                   seq_trigger,
  input logic                   seq_start,
  input logic                   seq_running,
  input logic [PORTS-1:0][47:0] ts,
  input logic [PORTS-1:0][127:0] sram_rd0,
  input logic [PORTS-1:0][127:0] sram_rd1
);

  localparam int UNITS     = 18;
  localparam int MATRIX    = 16;
  localparam int SEQUENCER = 17;

  // The node's own copy of the map, cut from the patched node by make
  `include "ela_readable.svh"

  logic        reply_valid;
  logic [15:0] reply_rdata;
  logic        reply_addr_error;
  logic        reply_busy;

  logic [UNITS-1:0]       req_valid;
  logic [UNITS-1:0]       req_write;
  logic [UNITS-1:0][15:0] req_addr;
  logic [UNITS-1:0][15:0] req_wdata;
  logic [UNITS-1:0]       rsp_valid;
  logic [UNITS-1:0][15:0] rsp_rdata;
  logic [UNITS-1:0]       rsp_addr_error;
  logic [UNITS-1:0]       rsp_busy;

  logic [PORTS-1:0]                   cap_valid;
  logic [PORTS-1:0][63:0]             cap_data;
  logic [PORTS-1:0][7:0]              cap_tag;
  logic [PORTS-1:0][7:0]              cap_hits;
  logic [PORTS-1:0][CMP_PER_PORT-1:0] hit;
  logic [15:0]                        fire;
  logic                               seq_write_unused;
  logic                               seq_trigger_unused;
  logic                               seq_start_unused;
  logic                               seq_running_unused;

  logic [PORTS-1:0][1:0]   sram_ce;
  logic [PORTS-1:0]        sram_we;
  logic [PORTS-1:0][7:0]   sram_addr;
  logic [PORTS-1:0][127:0] sram_wd;

  // Hub and units as the top instantiates them
  ela_regbus #(
    .UNITS (UNITS)
  ) u_regbus (
    .clk              (clk),
    .rst              (rst),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .reply_valid      (reply_valid),
    .reply_rdata      (reply_rdata),
    .reply_addr_error (reply_addr_error),
    .reply_busy       (reply_busy),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_addr_error   (rsp_addr_error),
    .rsp_busy         (rsp_busy)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ela_port #(
      .CMP_PER_PORT (CMP_PER_PORT),
      .PORT         (p)
    ) u_port (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .obs_valid      (obs_valid[p]),
      .obs_tag        (obs_tag[p]),
      .obs_data       (obs_data[p]),
      .req_valid      (req_valid[p]),
      .req_write      (req_write[p]),
      .req_addr       (req_addr[p]),
      .req_wdata      (req_wdata[p]),
      .rsp_valid      (rsp_valid[p]),
      .rsp_rdata      (rsp_rdata[p]),
      .rsp_addr_error (rsp_addr_error[p]),
      .rsp_busy       (rsp_busy[p]),
      .cap_valid      (cap_valid[p]),
      .cap_data       (cap_data[p]),
      .cap_tag        (cap_tag[p]),
      .cap_hits       (cap_hits[p]),
      .hit            (hit[p])
    );
  end

  ela_matrix u_matrix (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .req_valid      (req_valid[MATRIX]),
    .req_write      (req_write[MATRIX]),
    .req_addr       (req_addr[MATRIX]),
    .req_wdata      (req_wdata[MATRIX]),
    .rsp_valid      (rsp_valid[MATRIX]),
    .rsp_rdata      (rsp_rdata[MATRIX]),
    .rsp_addr_error (rsp_addr_error[MATRIX]),
    .rsp_busy       (rsp_busy[MATRIX]),
    .events         (events),
    .fire           (fire)
  );

  // The capture units take their decisions from free inputs, which cover every sequence that the
  // sequencer can send. Its gated rule registers would not step right in this model.
  ela_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .req_valid      (req_valid[SEQUENCER]),
    .req_write      (req_write[SEQUENCER]),
    .req_addr       (req_addr[SEQUENCER]),
    .req_wdata      (req_wdata[SEQUENCER]),
    .rsp_valid      (rsp_valid[SEQUENCER]),
    .rsp_rdata      (rsp_rdata[SEQUENCER]),
    .rsp_addr_error (rsp_addr_error[SEQUENCER]),
    .rsp_busy       (rsp_busy[SEQUENCER]),
    .events         (events),
    .seq_write      (seq_write_unused),
    .seq_trigger    (seq_trigger_unused),
    .seq_start      (seq_start_unused),
    .seq_running    (seq_running_unused)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_capture
    ela_capture #(
      .PORT (p)
    ) u_capture (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .cap_valid      (cap_valid[p]),
      .cap_data       (cap_data[p]),
      .cap_tag        (cap_tag[p]),
      .cap_hits       (cap_hits[p]),
      .seq_write      (seq_write),
      .seq_trigger    (seq_trigger),
      .seq_start      (seq_start),
      .seq_running    (seq_running),
      .ts             (ts[p]),
      .req_valid      (req_valid[PORTS+p]),
      .req_write      (req_write[PORTS+p]),
      .req_addr       (req_addr[PORTS+p]),
      .req_wdata      (req_wdata[PORTS+p]),
      .rsp_valid      (rsp_valid[PORTS+p]),
      .rsp_rdata      (rsp_rdata[PORTS+p]),
      .rsp_addr_error (rsp_addr_error[PORTS+p]),
      .rsp_busy       (rsp_busy[PORTS+p]),
      .sram_ce        (sram_ce[p]),
      .sram_we        (sram_we[p]),
      .sram_addr      (sram_addr[p]),
      .sram_wd        (sram_wd[p]),
      .sram_rd0       (sram_rd0[p]),
      .sram_rd1       (sram_rd1[p])
    );
  end

  // Start from reset
  logic past_valid;

  initial past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      assume (rst);
    end else begin
      assume (!rst);
    end
  end

  // Keep one command in flight, as the ring bridge does
  // The bridge launches the next command at the earliest in the cycle of a reply, and the hub sees it
  // one cycle later.
  logic        outstanding;
  logic        outstanding_write;
  logic [15:0] outstanding_addr;
  logic [3:0]  age;

  always_comb begin
    if (rst || outstanding) begin
      assume (!cmd_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      age         <= 4'd0;
    end else if (cmd_valid) begin
      outstanding       <= 1'b1;
      outstanding_write <= cmd_write;
      outstanding_addr  <= cmd_addr;
      age               <= 4'd1;
    end else if (reply_valid) begin
      outstanding <= 1'b0;
      age         <= 4'd0;
    end else if (outstanding && age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Check the hub's answer to each read against the node's map, and allow no answer without a command
  always_comb begin
    if (past_valid && !rst) begin
      assert (!reply_valid || outstanding);
      if (reply_valid && !outstanding_write) begin
        assert (reply_addr_error == !readable(outstanding_addr));
      end
    end
  end

  // Require an answer to every register access within five cycles
  always_comb begin
    if (past_valid && !rst && outstanding && !outstanding_addr[15]) begin
      assert (age <= 4'd5);
    end
  end

  // Hold the induction to reachable states: only the outstanding command is in the hub, and a capture
  // unit holds a buffer read only while that read is the outstanding one
  always_comb begin
    if (past_valid && !rst) begin
      assert (outstanding || !(|u_regbus.group_valid || u_regbus.miss || |req_valid || |rsp_valid
                               || |u_regbus.group_rsp_valid));
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_held
    always_comb begin
      if (past_valid && !rst && (g_capture[p].u_capture.read_pending || g_capture[p].u_capture.read_launched)) begin
        assert (outstanding && !outstanding_write && outstanding_addr[15:12] == 4'(8 + p));
      end
    end
  end

  // Reach answers of every kind
  always_comb begin
    if (past_valid && !rst && reply_valid && !outstanding_write) begin
      cover (reply_addr_error && !outstanding_addr[15] && outstanding_addr >= 16'h0540);
      cover (reply_addr_error && outstanding_addr < 16'h0540);
      cover (!reply_addr_error && outstanding_addr < 16'h0540);
      cover (!reply_addr_error && outstanding_addr[15] && !reply_busy);
      cover (reply_busy);
    end
  end

endmodule
