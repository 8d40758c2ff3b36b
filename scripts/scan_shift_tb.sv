// Shift through every scan chain of the final netlist

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 10ps;

    `include "chains.svh"

    localparam real HALF_PERIOD = 20.0;
    localparam int  WALK_BITS = 32;
    localparam int  RANDOM_BITS = 64;
    localparam int  PATTERN_BITS = WALK_BITS + RANDOM_BITS;
    localparam int  REPORTED_ERRORS = 4;

    logic       core_clk = 1'b0;
    logic       reg_clk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    // Functional inputs are held low. In shift they reach only the D pins, which scan_en bypasses.
    scsi_engine dut (
        .core_clk            (core_clk),
        .reg_clk             (reg_clk),
        .core_rst_n          (1'b1),
        .reg_rst_n           (1'b1),
        .scan_en             (1'b1),
        .test_mode           (1'b1),
        .scan_in             (scan_in),
        .scan_out            (scan_out),
        .csr_req             (1'b0),
        .csr_write           (1'b0),
        .csr_addr            ('0),
        .csr_wdata           ('0),
        .host0_cmd_valid     (1'b0),
        .host0_cmd_data      ('0),
        .host0_cpl_ready     (1'b0),
        .host0_rd_ready      (1'b0),
        .host0_wr_valid      (1'b0),
        .host0_wr_data       ('0),
        .host1_cmd_valid     (1'b0),
        .host1_cmd_data      ('0),
        .host1_cpl_ready     (1'b0),
        .host1_rd_ready      (1'b0),
        .host1_wr_valid      (1'b0),
        .host1_wr_data       ('0),
        .xcvr0_arb_lost      (1'b0),
        .xcvr0_arb_won       (1'b0),
        .xcvr0_bus_free      (1'b0),
        .xcvr0_bus_reset_in  (1'b0),
        .xcvr0_resel         (1'b0),
        .xcvr0_sel_done      (1'b0),
        .xcvr0_sel_timeout   (1'b0),
        .xcvr0_phase         ('0),
        .xcvr0_req_count     ('0),
        .xcvr0_resel_id      ('0),
        .xcvr0_rx_data       ('0),
        .xcvr0_rx_parity     ('0),
        .xcvr1_arb_lost      (1'b0),
        .xcvr1_arb_won       (1'b0),
        .xcvr1_bus_free      (1'b0),
        .xcvr1_bus_reset_in  (1'b0),
        .xcvr1_resel         (1'b0),
        .xcvr1_sel_done      (1'b0),
        .xcvr1_sel_timeout   (1'b0),
        .xcvr1_phase         ('0),
        .xcvr1_req_count     ('0),
        .xcvr1_resel_id      ('0),
        .xcvr1_rx_data       ('0),
        .xcvr1_rx_parity     ('0)
    );

    bit pattern [CHAINS][PATTERN_BITS];
    int errors [CHAINS];
    int checked [CHAINS];

    // Each clock is pulsed alone, so a chain shifts only on the clock that the database gives it.
    task automatic shift(input bit on_reg_clk);
        int cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (ON_REG_CLK[chain] == on_reg_clk && LENGTH[chain] + PATTERN_BITS > cycles) begin
                cycles = LENGTH[chain] + PATTERN_BITS;
            end
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (ON_REG_CLK[chain] == on_reg_clk) begin
                    scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
                end
            end
            #(HALF_PERIOD);
            if (on_reg_clk) reg_clk = 1'b1;
            else core_clk = 1'b1;
            #(HALF_PERIOD / 2);

            // Bit k of the pattern leaves after the clock edge LENGTH - 1 + k.
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position = cycle - LENGTH[chain] + 1;
                logic expected;
                if (ON_REG_CLK[chain] != on_reg_clk || position < 0 || position >= PATTERN_BITS) continue;
                expected = pattern[chain][position] ^ INVERTED[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    errors[chain]++;
                    if (errors[chain] <= REPORTED_ERRORS) begin
                        $display("chain %0d: bit %0d out after %0d clocks is %b, expected %b",
                                 chain, position, cycle + 1, scan_out[chain], expected);
                    end
                end
            end

            #(HALF_PERIOD / 2);
            if (on_reg_clk) reg_clk = 1'b0;
            else core_clk = 1'b0;
        end
    endtask

    initial begin
        automatic int failed = 0;

        // Walking 1, then a random word
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < WALK_BITS; bit_index++) begin
                pattern[chain][bit_index] = bit_index == 0;
            end
            for (int bit_index = WALK_BITS; bit_index < PATTERN_BITS; bit_index++) begin
                pattern[chain][bit_index] = $urandom_range(1, 0);
            end
        end

        #(HALF_PERIOD);
        shift(1'b0);
        shift(1'b1);

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && checked[chain] == PATTERN_BITS) begin
                $display("chain %0d: %0d registers on %s, %0d bits back in order", chain, LENGTH[chain],
                         ON_REG_CLK[chain] ? "reg_clk" : "core_clk", checked[chain]);
            end else begin
                $display("chain %0d: %0d registers on %s, %0d of %0d bits wrong", chain, LENGTH[chain],
                         ON_REG_CLK[chain] ? "reg_clk" : "core_clk", errors[chain], checked[chain]);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
