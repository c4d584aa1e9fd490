// Outbound channel handshake

module ela_chan_out (
    input  logic clk,
    input  logic rst,
    input  logic fire,
    input  logic chan_out_ack,
    output logic chan_out_req
);

    logic ack_seen;
    logic pending;
    logic request_next;
    logic pending_next;

    ela_sync #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(clk),
        .d(chan_out_ack),
        .q(ack_seen)
    );

    // Raise the request only while the acknowledge is low, and drop it once the acknowledge is high
    // An event that cannot start a request at once is held as pending, and later events merge into it.
    assign request_next = ~ack_seen & (chan_out_req | fire | pending);
    assign pending_next = (pending | fire) & (chan_out_req | ack_seen);

    always_ff @(posedge clk) begin
        if (rst) begin
            chan_out_req <= 1'b0;
            pending <= 1'b0;
        end else begin
            chan_out_req <= request_next;
            pending <= pending_next;
        end
    end

endmodule
