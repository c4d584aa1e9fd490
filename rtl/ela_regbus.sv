// Register hub

module ela_regbus #(
  parameter int UNITS = 18
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   cmd_valid,
  input  logic                   cmd_write,
  input  logic [15:0]            cmd_addr,
  input  logic [15:0]            cmd_wdata,
  output logic                   reply_valid,
  output logic [15:0]            reply_rdata,
  output logic                   reply_addr_error,
  output logic                   reply_busy,

  output logic [UNITS-1:0]       req_valid,
  output logic [UNITS-1:0]       req_write,
  output logic [UNITS-1:0][15:0] req_addr,
  output logic [UNITS-1:0][15:0] req_wdata,
  input  logic [UNITS-1:0]       rsp_valid,
  input  logic [UNITS-1:0][15:0] rsp_rdata,
  input  logic [UNITS-1:0]       rsp_addr_error,
  input  logic [UNITS-1:0]       rsp_busy
);

  // Units 0 to 7 are the port front-ends, 8 to 15 the capture units, 16 the
  // matrix and 17 the sequencer. Each group serves one region of the floorplan.
  localparam int GROUPS = 4;
  localparam int GROUP_OF [18] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 3, 3, 3, 3, 2, 2, 3, 3};

  logic              claimed;
  logic              miss;

  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0]       group_write;
  logic [GROUPS-1:0][15:0] group_addr;
  logic [GROUPS-1:0][15:0] group_wdata;

  logic [GROUPS-1:0]       gather_valid;
  logic [GROUPS-1:0][15:0] gather_rdata;
  logic [GROUPS-1:0]       gather_addr_error;
  logic [GROUPS-1:0]       gather_busy;
  logic [GROUPS-1:0]       group_rsp_valid;
  logic [GROUPS-1:0][15:0] group_rsp_rdata;
  logic [GROUPS-1:0]       group_rsp_addr_error;
  logic [GROUPS-1:0]       group_rsp_busy;
  logic [15:0]             merge_rdata;
  logic                    merge_addr_error;
  logic                    merge_busy;

  // Find addresses that no unit owns
  assign claimed = cmd_addr[15] | (cmd_addr < 16'h0540);

  // Fan the request out to the groups
  // The command registers of the bridge serve as the root of the tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
      miss        <= 1'b0;
    end else begin
      group_valid <= {GROUPS{cmd_valid & claimed}};
      miss        <= cmd_valid & ~claimed;
    end
  end

  always_ff @(posedge clk) begin
    group_write <= {GROUPS{cmd_write}};
    group_addr  <= {GROUPS{cmd_addr}};
    group_wdata <= {GROUPS{cmd_wdata}};
  end

  // Fan each group out to its units
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rst) begin
        req_valid[u] <= 1'b0;
      end else begin
        req_valid[u] <= group_valid[GROUP_OF[u]];
      end
      req_write[u] <= group_write[GROUP_OF[u]];
      req_addr[u]  <= group_addr[GROUP_OF[u]];
      req_wdata[u] <= group_wdata[GROUP_OF[u]];
    end
  end

  // Gather the responses of each group
  // Units hold their response at zero between answers, so a plain OR merges them.
  always_comb begin
    gather_valid      = '0;
    gather_rdata      = '0;
    gather_addr_error = '0;
    gather_busy       = '0;
    for (int u = 0; u < UNITS; u++) begin
      gather_valid[GROUP_OF[u]]      = gather_valid[GROUP_OF[u]] | rsp_valid[u];
      gather_rdata[GROUP_OF[u]]      = gather_rdata[GROUP_OF[u]] | rsp_rdata[u];
      gather_addr_error[GROUP_OF[u]] = gather_addr_error[GROUP_OF[u]] | rsp_addr_error[u];
      gather_busy[GROUP_OF[u]]       = gather_busy[GROUP_OF[u]] | rsp_busy[u];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_rsp_valid <= '0;
    end else begin
      group_rsp_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_rsp_rdata      <= gather_rdata;
    group_rsp_addr_error <= gather_addr_error;
    group_rsp_busy       <= gather_busy;
  end

  // Merge the groups and the unowned-address answer
  always_comb begin
    merge_rdata      = 16'd0;
    merge_addr_error = 1'b0;
    merge_busy       = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      merge_rdata      = merge_rdata | group_rsp_rdata[g];
      merge_addr_error = merge_addr_error | group_rsp_addr_error[g];
      merge_busy       = merge_busy | group_rsp_busy[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid      <= 1'b0;
      reply_rdata      <= 16'd0;
      reply_addr_error <= 1'b0;
      reply_busy       <= 1'b0;
    end else begin
      reply_valid      <= (|group_rsp_valid) | miss;
      reply_rdata      <= merge_rdata;
      reply_addr_error <= merge_addr_error | miss;
      reply_busy       <= merge_busy;
    end
  end

endmodule
