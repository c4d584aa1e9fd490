// Reset synchronizer

module ela_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  // Assert at once, release through two stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage <= 2'b11;
    end else begin
      sync_stage <= {sync_stage[0], 1'b0};
    end
  end

  // Retime both edges so the reset tree is an ordinary timed path
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  assign rst = hold_stage[1];

endmodule
