// Observation port front-end

module ela_port #(
    parameter int CMP_PER_PORT = 8,
    parameter int PORT = 0
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic                    obs_valid,
    input  logic [7:0]              obs_tag,
    input  logic [63:0]             obs_data,

    input  logic                    req_valid,
    input  logic                    req_write,
    input  logic [15:0]             req_addr,
    input  logic [15:0]             req_wdata,
    output logic                    rsp_valid,
    output logic [15:0]             rsp_rdata,
    output logic                    rsp_addr_error,
    output logic                    rsp_busy,

    output logic                    cap_valid,
    output logic [63:0]             cap_data,
    output logic [7:0]              cap_tag,
    output logic [7:0]              cap_hits,
    output logic [CMP_PER_PORT-1:0] hit
);

    localparam int COMPARATORS = 8;
    localparam int CONFIG_WORDS = 10;

    logic        sample_valid;
    logic [7:0]  sample_tag;
    logic [63:0] sample_data;

    logic        request_here;
    logic        request_error;
    logic        request_read;
    logic        access_write;
    logic [2:0]  access_comparator;
    logic [3:0]  access_word;
    logic [15:0] write_data;

    logic [COMPARATORS-1:0] comparator_hit;
    logic [15:0]            comparator_rdata [COMPARATORS];

    // Register the sample at the pins
    always_ff @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= obs_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_tag <= obs_tag;
        sample_data <= obs_data;
    end

    // Decode the register request
    assign request_here = req_valid & (req_addr[15:10] == 6'd0) & (req_addr[9:7] == 3'(PORT));
    assign request_error = (32'(req_addr[6:4]) >= CMP_PER_PORT) | (req_addr[3:0] >= 4'(CONFIG_WORDS));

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
        access_comparator <= req_addr[6:4];
        access_word <= req_addr[3:0];
    end

    // Comparator bank
    for (genvar c = 0; c < COMPARATORS; c++) begin : g_comparator
        if (c < CMP_PER_PORT) begin : g_present
            logic comparator_write;

            assign comparator_write = access_write & (access_comparator == 3'(c));

            ela_comparator u_comparator (
                .clk(clk),
                .rst(rst),
                .scan_en(scan_en),
                .wr_en(comparator_write),
                .wr_word(access_word),
                .wr_data(write_data),
                .rd_word(req_addr[3:0]),
                .rd_data(comparator_rdata[c]),
                .sample_valid(sample_valid),
                .sample_data(sample_data),
                .sample_tag(sample_tag),
                .hit(comparator_hit[c])
            );
        end else begin : g_absent
            assign comparator_hit[c] = 1'b0;
            assign comparator_rdata[c] = '0;
        end
    end

    assign hit = comparator_hit[CMP_PER_PORT-1:0];
    assign cap_hits = comparator_hit;

    // Delay the sample to line up with its hits
    always_ff @(posedge clk) begin
        if (rst) begin
            cap_valid <= 1'b0;
        end else begin
            cap_valid <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        cap_tag <= sample_tag;
        cap_data <= sample_data;
    end

    // Answer in the cycle after the request
    // Read data stays zero outside a read because the responses of all units are ORed.
    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= request_here;
        end
    end

    always_ff @(posedge clk) begin
        rsp_addr_error <= request_here & request_error;
        rsp_rdata <= request_read ? comparator_rdata[req_addr[6:4]] : '0;
    end

    assign rsp_busy = 1'b0;

endmodule
