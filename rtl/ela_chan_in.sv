// Inbound channel handshake

module ela_chan_in (
    input  logic clk,
    input  logic rst,
    input  logic chan_in_req,
    output logic chan_in_ack,
    output logic event_pulse
);

    logic request_seen;

    ela_sync #(
        .WIDTH(1)
    ) u_req_sync (
        .clk(clk),
        .d(chan_in_req),
        .q(request_seen)
    );

    // Follow the request with the acknowledge
    // The acknowledge register also holds the previous request for the edge detector. Its reset to zero
    // makes a request that is still high when reset ends count as a new event.
    always_ff @(posedge clk) begin
        if (rst) begin
            chan_in_ack <= 1'b0;
            event_pulse <= 1'b0;
        end else begin
            chan_in_ack <= request_seen;
            event_pulse <= request_seen & ~chan_in_ack;
        end
    end

endmodule
