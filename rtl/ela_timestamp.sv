// Capture timestamp

module ela_timestamp #(
  parameter int PORTS = 8,
  parameter int LEAD  = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic [PORTS-1:0][47:0] ts_port
);

  // Start LEAD counts below zero because a capture unit writes the count
  // held LEAD cycles after the sample's port edge.
  localparam logic [47:0] START = 48'(0 - LEAD);

  logic [47:0] count;

  // Count clk_la cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= START;
    end else begin
      count <= count + 48'd1;
    end
  end

  // Send one copy toward each capture unit
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      ts_port[p] <= count;
    end
  end

endmodule
