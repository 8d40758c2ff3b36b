// Resets of both clock domains, with their test bypass. A fall of core_rst_n
// raises quiesce in core_clk and hold in reg_clk, and the engine's own reset is
// asserted only once hold has come back into core_clk. The register side thus
// never completes an access from a core that is being cleared. reg_rst_n is
// released through a plain reset synchronizer.

module reset_control (
    input  logic core_clk,
    input  logic reg_clk,
    input  logic core_rst_n,
    input  logic reg_rst_n,
    input  logic test_mode,
    output logic core_reset_n,
    output logic reg_reset_n,
    output logic quiesce,
    output logic hold
);

    logic reg_reset_sync_n;
    logic core_pin_high;
    logic core_pin_high_reg;
    logic hold_released;
    logic engine_reset_n;

    // register domain
    reset_sync u_reg_reset_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .rst_sync_n(reg_reset_sync_n)
    );

    // core pin into both domains
    sync_2ff u_core_pin_sync (
        .clk(core_clk),
        .d(core_rst_n),
        .q(core_pin_high)
    );

    sync_2ff u_hold_sync (
        .clk(reg_clk),
        .d(core_rst_n),
        .q(core_pin_high_reg)
    );

    assign hold = !core_pin_high_reg;

    // hold back into core_clk
    sync_2ff u_hold_return_sync (
        .clk(core_clk),
        .d(core_pin_high_reg),
        .q(hold_released)
    );

    // Asserted once quiesce and the returned hold are both up, released with
    // the synchronized pin. The flop has no reset because it makes the reset,
    // and it settles within the minimum reset length at power-up.
    always_ff @(posedge core_clk) begin
        engine_reset_n <= core_pin_high || (engine_reset_n && hold_released);
    end

    assign quiesce = !(core_pin_high && engine_reset_n);

    // test bypass
    assign core_reset_n = test_mode ? core_rst_n : engine_reset_n;
    assign reg_reset_n = test_mode ? reg_rst_n : reg_reset_sync_n;

endmodule
