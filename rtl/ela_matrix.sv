// Cross-trigger matrix

module ela_matrix (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        req_valid,
    input  logic        req_write,
    input  logic [15:0] req_addr,
    input  logic [15:0] req_wdata,
    output logic        rsp_valid,
    output logic [15:0] rsp_rdata,
    output logic        rsp_addr_error,
    output logic        rsp_busy,

    input  logic [79:0] events,
    output logic [15:0] fire
);

    localparam int CHANNELS = 16;
    localparam int MASK_WORDS = 5;

    logic        request_here;
    logic        request_error;
    logic        request_read;
    logic        access_write;
    logic [3:0]  access_channel;
    logic [2:0]  access_word;
    logic [15:0] write_data;

    logic [79:0] mask [CHANNELS];
    logic [15:0] read_word;

    // Decode the register request
    assign request_here = req_valid & (req_addr[15:7] == 9'h008);
    assign request_error = req_addr[2:0] >= 3'(MASK_WORDS);

    assign request_read = request_here & ~request_error & ~req_write;

    // Register the write for the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            access_write <= 1'b0;
        end else begin
            access_write <= request_here & ~request_error & req_write;
        end
    end

    // Hold write data at zero in reset so that the gated banks clear
    always_ff @(posedge clk) begin
        if (rst) begin
            write_data <= '0;
        end else begin
            write_data <= req_wdata;
        end
    end

    always_ff @(posedge clk) begin
        access_channel <= req_addr[6:3];
        access_word <= req_addr[2:0];
    end

    // Mask banks, one gated word each
    for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
        for (genvar w = 0; w < MASK_WORDS; w++) begin : g_word
            logic        bank_enable;
            logic        bank_clk;
            logic [15:0] stored;

            assign bank_enable = rst | (access_write & (access_channel == 4'(k)) & (access_word == 3'(w)));

            ela_clock_gate u_gate (
                .clk(clk),
                .en(bank_enable),
                .test_en(scan_en),
                .gclk(bank_clk)
            );

            always_ff @(posedge bank_clk) begin
                stored <= write_data;
            end

            assign mask[k][16*w +: 16] = stored;
        end

        // Fire on any selected event
        assign fire[k] = |(events & mask[k]);
    end

    // Answer in the cycle after the request
    // Read data stays zero outside a read because the responses of all units are ORed.
    assign read_word = mask[req_addr[6:3]][16*req_addr[2:0] +: 16];

    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= request_here;
        end
    end

    always_ff @(posedge clk) begin
        rsp_addr_error <= request_here & request_error;
        rsp_rdata <= request_read ? read_word : '0;
    end

    assign rsp_busy = 1'b0;

endmodule
