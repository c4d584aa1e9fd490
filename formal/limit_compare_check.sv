// Limit compare property

module limit_compare_check (
    input logic [31:0] count,
    input logic [31:0] limit
);

    logic reached;

    ela_limit_compare u_dut (
        .count(count),
        .limit(limit),
        .reached(reached)
    );

    // Hold the tree to the plain compare for every pair of inputs
    always_comb begin
        assert (reached == (count >= limit));
    end

endmodule
