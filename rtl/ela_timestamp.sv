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

  logic [15:0] count_low;
  logic [15:0] count_mid;
  logic [15:0] count_high;
  logic        carry_mid;
  logic        carry_high;

  // Count clk_la cycles in three parts
  // The carries are registered a cycle ahead, so no adder is wider than 16
  // bits. A carry is set in the cycle that all bits below it are ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_low  <= START[15:0];
      count_mid  <= START[31:16];
      count_high <= START[47:32];
      carry_mid  <= START[15:0] == 16'hFFFF;
      carry_high <= START[31:0] == 32'hFFFF_FFFF;
    end else begin
      count_low  <= count_low + 16'd1;
      count_mid  <= count_mid + {15'd0, carry_mid};
      count_high <= count_high + {15'd0, carry_high};
      carry_mid  <= count_low == 16'hFFFE;
      carry_high <= (count_low == 16'hFFFE) && (count_mid == 16'hFFFF);
    end
  end

  // Send one copy toward each capture unit
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      ts_port[p] <= {count_high, count_mid, count_low};
    end
  end

endmodule
