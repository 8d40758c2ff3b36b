// Two-flop synchronizer for a level from another clock domain.

module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic first_stage;

    // no reset, so neither stage can change inside another domain
    always_ff @(posedge clk) begin
        first_stage <= d;
        q <= first_stage;
    end

endmodule
