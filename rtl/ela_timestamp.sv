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

  logic [23:0] count_low;
  logic [23:0] count_high;
  logic        carry;

  // Count clk_la cycles in two halves
  // The carry into the upper half is registered a cycle ahead, so no adder
  // spans all 48 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_low  <= START[23:0];
      count_high <= START[47:24];
      carry      <= START[23:0] == 24'hFFFFFF;
    end else begin
      count_low  <= count_low + 24'd1;
      count_high <= count_high + {23'd0, carry};
      carry      <= count_low == 24'hFFFFFE;
    end
  end

  // Send one copy toward each capture unit
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      ts_port[p] <= {count_high, count_low};
    end
  end

endmodule
