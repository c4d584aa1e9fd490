// Trigger sequencer

module ela_sequencer (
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
    output logic        seq_write,
    output logic        seq_trigger,
    output logic        seq_start,
    output logic        seq_running
);

    localparam int RULES = 8;
    localparam int COUNTERS = 4;
    localparam int MASK_WORDS = 5;
    localparam int RULE_WORD = 5;

    localparam logic [1:0] STATUS_IDLE = 2'd0;
    localparam logic [1:0] STATUS_RUNNING = 2'd1;
    localparam logic [1:0] STATUS_STOPPED = 2'd2;

    // Rule word fields
    localparam int NEXT_LSB = 0;
    localparam int GOTO = 2;
    localparam int ARM = 3;
    localparam int TRIGGER = 4;
    localparam int STOP = 5;
    localparam int ALL_MODE = 6;
    localparam int CONDITION = 7;
    localparam int CONDITION_LSB = 8;
    localparam int INCREMENT = 10;
    localparam int CLEAR = 11;
    localparam int ACTION_LSB = 12;
    localparam int ENABLE = 15;

    logic [6:0]  offset;
    logic        offset_control;
    logic        offset_status;
    logic        offset_limit;
    logic        offset_count;
    logic        offset_rule;
    logic        request_here;
    logic        request_error;
    logic        request_read;
    logic        access_write;
    logic [6:0]  access_offset;
    logic [15:0] write_data;

    logic        start_command;
    logic        stop_command;
    logic        command;

    logic [1:0]  run_status;
    logic [1:0]  state;
    logic        armed;
    logic        triggered;
    logic        running;

    logic [RULES-1:0][79:0]    rule_mask;
    logic [RULES-1:0][15:0]    rule_word;
    logic [COUNTERS-1:0][31:0] limit;
    logic [COUNTERS-1:0][31:0] count;
    logic [COUNTERS-1:0]       counter_flag;

    logic [RULES-1:0] rule_ready;
    logic [RULES-1:0] rule_any;
    logic [RULES-1:0] rule_all;
    logic [RULES-1:0] rule_fire;

    logic [1:0]       active_fire;
    logic [1:0][15:0] active_word;
    logic [1:0]       active_goto;
    logic             arm_now;
    logic             trigger_now;
    logic             stop_now;
    logic [1:0]       state_next;
    logic [COUNTERS-1:0] counter_increment;
    logic [COUNTERS-1:0] counter_clear;

    logic [2:0]  read_rule;
    logic [15:0] read_word;

    // Decode the register request
    assign offset = req_addr[6:0];
    assign offset_control = offset == 7'h00;
    assign offset_status = offset == 7'h01;
    assign offset_limit = offset[6:3] == 4'h1;
    assign offset_count = offset[6:3] == 4'h2;
    assign offset_rule = (offset[6:5] == 2'b01 || offset[6:5] == 2'b10) && offset[2:0] <= 3'(RULE_WORD);

    assign request_here = req_valid & (req_addr[15:7] == 9'h009);
    assign request_error = ~(offset_control | offset_limit | offset_rule | (~req_write & (offset_status | offset_count)));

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
        access_offset <= offset;
    end

    // Register the commands
    // START wins when both command bits are set.
    always_ff @(posedge clk) begin
        if (rst) begin
            start_command <= 1'b0;
            stop_command <= 1'b0;
        end else begin
            start_command <= request_here & req_write & offset_control & req_wdata[0];
            stop_command <= request_here & req_write & offset_control & req_wdata[1] & ~req_wdata[0];
        end
    end

    assign command = start_command | stop_command;

    // Rule banks, one gated word each
    for (genvar r = 0; r < RULES; r++) begin : g_rule
        for (genvar w = 0; w <= RULE_WORD; w++) begin : g_word
            logic bank_enable;
            logic bank_clk;

            assign bank_enable = rst | (access_write & (access_offset == 7'(32 + 8 * r + w)));

            ela_clock_gate u_gate (
                .clk(clk),
                .en(bank_enable),
                .test_en(scan_en),
                .gclk(bank_clk)
            );

            if (w < MASK_WORDS) begin : g_mask
                logic [15:0] stored;

                always_ff @(posedge bank_clk) begin
                    stored <= write_data;
                end

                assign rule_mask[r][16*w +: 16] = stored;
            end else begin : g_control
                logic [14:0] stored;

                always_ff @(posedge bank_clk) begin
                    stored <= {write_data[15], write_data[13:0]};
                end

                assign rule_word[r] = {stored[14], 1'b0, stored[13:0]};
            end
        end
    end

    // Limit banks
    for (genvar j = 0; j < 2 * COUNTERS; j++) begin : g_limit
        logic        bank_enable;
        logic        bank_clk;
        logic [15:0] stored;

        assign bank_enable = rst | (access_write & (access_offset == 7'(8 + j)));

        ela_clock_gate u_gate (
            .clk(clk),
            .en(bank_enable),
            .test_en(scan_en),
            .gclk(bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            stored <= write_data;
        end

        assign limit[j / 2][16*(j % 2) +: 16] = stored;
    end

    // Evaluate every rule against the events
    // Both event terms are built and the mode bit selects at the end, to keep it off the wide trees.
    assign running = run_status == STATUS_RUNNING;

    for (genvar r = 0; r < RULES; r++) begin : g_evaluate
        logic condition_met;

        assign condition_met = ~rule_word[r][CONDITION] | counter_flag[rule_word[r][CONDITION_LSB +: 2]];
        assign rule_ready[r] = running & ~command & rule_word[r][ENABLE] & condition_met;
        assign rule_any[r] = |(events & rule_mask[r]);
        assign rule_all[r] = ~|(~events & rule_mask[r]);
        assign rule_fire[r] = rule_ready[r] & (rule_word[r][ALL_MODE] ? rule_all[r] : rule_any[r]);
    end

    // Select the two rules of the current state
    for (genvar r = 0; r < 2; r++) begin : g_active
        assign active_fire[r] = rule_fire[{state, 1'(r)}];
        assign active_word[r] = rule_word[{state, 1'(r)}];
        assign active_goto[r] = active_fire[r] & active_word[r][GOTO];
    end

    assign arm_now = |(active_fire & {active_word[1][ARM] | active_word[1][TRIGGER], active_word[0][ARM] | active_word[0][TRIGGER]});
    assign trigger_now = ~triggered & |(active_fire & {active_word[1][TRIGGER], active_word[0][TRIGGER]});
    assign stop_now = |(active_fire & {active_word[1][STOP], active_word[0][STOP]});

    // Pick the next state, rule 0 first
    always_comb begin
        if (active_goto[0]) begin
            state_next = active_word[0][NEXT_LSB +: 2];
        end else if (active_goto[1]) begin
            state_next = active_word[1][NEXT_LSB +: 2];
        end else begin
            state_next = state;
        end
    end

    // Update run status, state and flags
    always_ff @(posedge clk) begin
        if (rst) begin
            run_status <= STATUS_IDLE;
            state <= 2'd0;
            armed <= 1'b0;
            triggered <= 1'b0;
        end else if (start_command) begin
            run_status <= STATUS_RUNNING;
            state <= 2'd0;
            armed <= 1'b0;
            triggered <= 1'b0;
        end else begin
            if (stop_command | stop_now) begin
                run_status <= STATUS_STOPPED;
            end
            state <= state_next;
            armed <= armed | arm_now;
            triggered <= triggered | trigger_now;
        end
    end

    // Register the decisions for this cycle's sample
    always_ff @(posedge clk) begin
        if (rst) begin
            seq_write <= 1'b0;
            seq_trigger <= 1'b0;
            seq_start <= 1'b0;
        end else begin
            seq_write <= running & ~command & (armed | arm_now);
            seq_trigger <= trigger_now;
            seq_start <= start_command;
        end
    end

    assign seq_running = run_status[0];

    // Counter actions of the firing rules
    for (genvar i = 0; i < COUNTERS; i++) begin : g_action
        logic [1:0] selects;

        assign selects[0] = active_fire[0] & (active_word[0][ACTION_LSB +: 2] == 2'(i));
        assign selects[1] = active_fire[1] & (active_word[1][ACTION_LSB +: 2] == 2'(i));
        assign counter_increment[i] = |(selects & {active_word[1][INCREMENT], active_word[0][INCREMENT]});
        assign counter_clear[i] = |(selects & {active_word[1][CLEAR], active_word[0][CLEAR]});
    end

    // Clear or advance the counters
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst | start_command | counter_clear[i]) begin
                count[i] <= '0;
            end else if (counter_increment[i]) begin
                count[i] <= count[i] + 32'd1;
            end
        end
    end

    // Register the limit comparisons
    // The flags lag the counts by one cycle, which keeps the compare out of the state loop.
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst | start_command) begin
                counter_flag[i] <= 1'b0;
            end else begin
                counter_flag[i] <= count[i] >= limit[i];
            end
        end
    end

    // Select the read word
    assign read_rule = {offset[6], offset[4:3]};

    always_comb begin
        case (offset[6:3])
            4'h0: read_word = offset[0] ? {10'd0, triggered, armed, state, run_status} : 16'd0;
            4'h1: read_word = limit[offset[2:1]][16*offset[0] +: 16];
            4'h2: read_word = count[offset[2:1]][16*offset[0] +: 16];
            default: read_word = (offset[2:0] == 3'(RULE_WORD)) ? rule_word[read_rule] : rule_mask[read_rule][16*offset[2:0] +: 16];
        endcase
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
        rsp_rdata <= request_read ? read_word : '0;
    end

    assign rsp_busy = 1'b0;

endmodule
