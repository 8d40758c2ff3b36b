// Clock gate built on the kit's latch-based gating cell. Callers keep the gate
// open while their reset is asserted: a reset that is already low when
// simulation starts gives no edge, and gated registers would then keep a
// random start value.

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK(clk),
        .GATE(enable),
        .SCE(test_enable),
        .GCLK(gated_clk)
    );

endmodule
