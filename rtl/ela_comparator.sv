// Masked-match comparator

module ela_comparator (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [3:0]  wr_word,
    input  logic [15:0] wr_data,
    input  logic [3:0]  rd_word,
    output logic [15:0] rd_data,
    input  logic        sample_valid,
    input  logic [63:0] sample_data,
    input  logic [7:0]  sample_tag,
    output logic        hit
);

    localparam int WORDS = 10;
    localparam int CONTROL_WORD = 9;

    logic [WORDS-1:0] bank_enable;
    logic [WORDS-1:0] bank_clk;
    logic [15:0]      config_word [CONTROL_WORD];
    logic [2:0]       control;

    logic [63:0] value;
    logic [63:0] mask;
    logic [7:0]  tag_value;
    logic [7:0]  tag_mask;
    logic        enable;
    logic        invert;
    logic        rise;

    logic        data_equal;
    logic        tag_equal;
    logic        level;
    logic        level_prev;

    // Gate one clock per configuration word
    // The port holds wr_data at zero during reset, so the banks clear through the open gates.
    for (genvar w = 0; w < WORDS; w++) begin : g_bank
        assign bank_enable[w] = rst | (wr_en & (wr_word == 4'(w)));

        ela_clock_gate u_gate (
            .clk(clk),
            .en(bank_enable[w]),
            .test_en(scan_en),
            .gclk(bank_clk[w])
        );
    end

    // Configuration banks
    for (genvar w = 0; w < CONTROL_WORD; w++) begin : g_word
        logic [15:0] stored;

        always_ff @(posedge bank_clk[w]) begin
            stored <= wr_data;
        end

        assign config_word[w] = stored;
    end

    always_ff @(posedge bank_clk[CONTROL_WORD]) begin
        control <= wr_data[2:0];
    end

    assign value = {config_word[3], config_word[2], config_word[1], config_word[0]};
    assign mask = {config_word[7], config_word[6], config_word[5], config_word[4]};
    assign tag_value = config_word[8][7:0];
    assign tag_mask = config_word[8][15:8];
    assign enable = control[0];
    assign invert = control[1];
    assign rise = control[2];

    // Read back one word
    always_comb begin
        case (rd_word)
            4'd0: rd_data = config_word[0];
            4'd1: rd_data = config_word[1];
            4'd2: rd_data = config_word[2];
            4'd3: rd_data = config_word[3];
            4'd4: rd_data = config_word[4];
            4'd5: rd_data = config_word[5];
            4'd6: rd_data = config_word[6];
            4'd7: rd_data = config_word[7];
            4'd8: rd_data = config_word[8];
            4'd9: rd_data = {13'd0, control};
            default: rd_data = '0;
        endcase
    end

    // Compare the masked sample
    assign data_equal = ~|((sample_data ^ value) & mask);
    assign tag_equal = ~|((sample_tag ^ tag_value) & tag_mask);
    assign level = sample_valid & ((data_equal & tag_equal) ^ invert);

    // Track the level of the last valid sample
    always_ff @(posedge clk) begin
        if (rst) begin
            level_prev <= 1'b0;
        end else if (sample_valid) begin
            level_prev <= level;
        end
    end

    // Register the hit
    // Leave out the reset because the enable bit clears within two cycles of reset.
    always_ff @(posedge clk) begin
        hit <= enable & level & ~(rise & level_prev);
    end

endmodule
