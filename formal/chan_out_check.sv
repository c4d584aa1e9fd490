// Outbound handshake properties

module chan_out_check #(
    parameter int RESPONSE = 3,
    parameter int RESET_CYCLES = 2 * RESPONSE + 4
) (
    input logic clk,
    input logic rst,
    input logic fire,
    input logic chan_out_ack
);

    logic       chan_out_req;
    logic       ack_meta;
    logic       ack_seen;
    logic       request_prev;
    logic       ack_prev;
    logic       ack_since_request;
    logic       fire_while_busy;
    logic       handshake_done;
    logic       past_valid;
    logic       rst_prev;
    logic       in_reset;
    logic [4:0] reset_length;
    logic [2:0] low_length;

    logic [RESPONSE-1:0] request_history;
    logic                partner_view;
    logic                partner_view_prev;
    logic [2:0]          partner_view_age;

    (* anyconst *) logic [1:0] partner_delay;

    ela_chan_out u_dut (
        .clk(clk),
        .rst(rst),
        .fire(fire),
        .chan_out_ack(chan_out_ack),
        .chan_out_req(chan_out_req)
    );

    // Rebuild the synchronized acknowledge
    always_ff @(posedge clk) begin
        ack_meta <= chan_out_ack;
        ack_seen <= ack_meta;
    end

    // Keep the previous cycle
    initial past_valid = 1'b0;

    always_ff @(posedge clk) begin
        past_valid <= 1'b1;
        rst_prev <= rst;
        request_prev <= chan_out_req;
        ack_prev <= chan_out_ack;
    end

    assign in_reset = rst | rst_prev;

    // Count the reset length
    initial reset_length = 5'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_length <= (reset_length == 5'd31) ? reset_length : reset_length + 5'd1;
        end else begin
            reset_length <= 5'd0;
        end
    end

    // Hold every reset, the first one included, for the minimum length
    // The minimum covers two partner responses and the synchronizer, so that the acknowledge of a
    // request withdrawn by the reset has risen and fallen before the reset ends.
    initial assume (rst);

    always @(posedge clk) begin
        if (!past_valid) begin
            assume (rst);
        end
        if (rst_prev && !rst) begin
            assume (reset_length >= 5'(RESET_CYCLES));
        end
    end

    // Model a partner that sees the request late and answers within RESPONSE cycles
    // The partner may still raise the acknowledge of a request that a reset has withdrawn.
    always_ff @(posedge clk) begin
        request_history <= {request_history[RESPONSE-2:0], chan_out_req};
        partner_view_prev <= partner_view;
        if (partner_view != partner_view_prev) begin
            partner_view_age <= 3'd0;
        end else if (partner_view_age != 3'd7) begin
            partner_view_age <= partner_view_age + 3'd1;
        end
    end

    assign partner_view = request_history[partner_delay];

    always @(posedge clk) begin
        assume (partner_delay < 2'(RESPONSE));
        if (past_valid && chan_out_ack != ack_prev) begin
            assume (chan_out_ack == partner_view);
        end
        if (partner_view_age >= 3'(RESPONSE)) begin
            assume (chan_out_ack == partner_view);
        end
    end

    // Note an acknowledge seen while the request is high
    always_ff @(posedge clk) begin
        ack_since_request <= chan_out_req & (ack_since_request | chan_out_ack);
    end

    // Count the cycles since the request fell
    always_ff @(posedge clk) begin
        if (chan_out_req) begin
            low_length <= 3'd0;
        end else if (low_length != 3'd7) begin
            low_length <= low_length + 3'd1;
        end
    end

    // Note a handshake completed outside reset
    initial handshake_done = 1'b0;

    always_ff @(posedge clk) begin
        handshake_done <= handshake_done | (~in_reset & request_prev & ~chan_out_req);
    end

    // Note an event that arrived while the channel was busy
    always_ff @(posedge clk) begin
        if (chan_out_req & ~request_prev) begin
            fire_while_busy <= 1'b0;
        end else begin
            fire_while_busy <= fire_while_busy | (fire & (chan_out_req | ack_seen));
        end
    end

    // Check the request against the acknowledge outside reset
    always @(posedge clk) begin
        if (past_valid && !in_reset) begin
            // A request stays low for at least three cycles. Stating it also rules out start
            // states that the induction could otherwise take but reset never reaches.
            if (chan_out_req && !$past(chan_out_req)) begin
                assert ($past(low_length) >= 3'd3);
                assert (!$past(ack_seen));
                assert (!$past(chan_out_ack));
                assert (!chan_out_ack);
            end
            if (!chan_out_req && $past(chan_out_req)) begin
                assert ($past(ack_seen));
                assert ($past(ack_since_request));
            end
            if ($past(fire) && !$past(chan_out_req) && !$past(ack_seen)) begin
                assert (chan_out_req);
            end
        end
    end

    // Keep the synchronizer clear of older acknowledges during a request
    always @(posedge clk) begin
        if (past_valid && !in_reset && chan_out_req && !ack_since_request) begin
            assert (!ack_meta);
            assert (!ack_seen);
        end
    end

    // Show a full handshake, a request served from a pending event and a late acknowledge
    always @(posedge clk) begin
        if (past_valid && !in_reset) begin
            cover (!chan_out_req && $past(chan_out_req) && ack_since_request);
            cover (chan_out_req && !$past(chan_out_req) && !$past(fire) && $past(fire_while_busy));
        end
        if (past_valid && rst && handshake_done) begin
            cover (chan_out_ack && !$past(chan_out_ack) && !$past(chan_out_req));
        end
    end

endmodule
