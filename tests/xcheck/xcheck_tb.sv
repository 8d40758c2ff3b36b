// Four-state check: no control output of scsi_engine is unknown after reset.

module xcheck_tb;

    timeunit 1ns;
    timeprecision 10ps;

    localparam real CORE_HALF_PERIOD = 3.65;
    localparam real REG_HALF_PERIOD = 10.0;
    localparam int  RESET_NS = 300;
    localparam int  SETTLE_CYCLES = 10;
    localparam int  CHECK_CYCLES = 400;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    always #(CORE_HALF_PERIOD) core_clk = !core_clk;
    always #(REG_HALF_PERIOD) reg_clk = !reg_clk;

    // outputs under check
    logic        host0_cmd_ready;
    logic        host0_cpl_valid;
    logic        host0_wr_ready;
    logic        host0_rd_valid;
    logic        host1_cmd_ready;
    logic        host1_cpl_valid;
    logic        host1_wr_ready;
    logic        host1_rd_valid;
    logic [7:0]  xcvr0_ack_count;
    logic        xcvr0_arb_start;
    logic        xcvr0_sel_start;
    logic        xcvr0_bus_reset_out;
    logic [7:0]  xcvr1_ack_count;
    logic        xcvr1_arb_start;
    logic        xcvr1_sel_start;
    logic        xcvr1_bus_reset_out;
    logic        csr_ack;

    scsi_engine u_dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'h00),
        .scan_out(),

        .xcvr0_rx_data(32'h0),
        .xcvr0_rx_parity(4'hF),
        .xcvr0_req_count(8'h00),
        .xcvr0_phase(3'b000),
        .xcvr0_bus_free(1'b1),
        .xcvr0_bus_reset_in(1'b0),
        .xcvr0_arb_won(1'b0),
        .xcvr0_arb_lost(1'b0),
        .xcvr0_sel_done(1'b0),
        .xcvr0_sel_timeout(1'b0),
        .xcvr0_resel(1'b0),
        .xcvr0_resel_id(4'h0),
        .xcvr0_tx_data(),
        .xcvr0_tx_parity(),
        .xcvr0_ack_count(xcvr0_ack_count),
        .xcvr0_arb_start(xcvr0_arb_start),
        .xcvr0_qas(),
        .xcvr0_own_id(),
        .xcvr0_sel_start(xcvr0_sel_start),
        .xcvr0_sel_id(),
        .xcvr0_xfer_period(),
        .xcvr0_xfer_wide(),
        .xcvr0_bus_reset_out(xcvr0_bus_reset_out),
        .host0_cmd_data(64'h0),
        .host0_cmd_valid(1'b0),
        .host0_cmd_ready(host0_cmd_ready),
        .host0_cpl_data(),
        .host0_cpl_valid(host0_cpl_valid),
        .host0_cpl_ready(1'b0),
        .host0_wr_data(32'h0),
        .host0_wr_valid(1'b0),
        .host0_wr_ready(host0_wr_ready),
        .host0_rd_data(),
        .host0_rd_valid(host0_rd_valid),
        .host0_rd_ready(1'b0),

        .xcvr1_rx_data(32'h0),
        .xcvr1_rx_parity(4'hF),
        .xcvr1_req_count(8'h00),
        .xcvr1_phase(3'b000),
        .xcvr1_bus_free(1'b1),
        .xcvr1_bus_reset_in(1'b0),
        .xcvr1_arb_won(1'b0),
        .xcvr1_arb_lost(1'b0),
        .xcvr1_sel_done(1'b0),
        .xcvr1_sel_timeout(1'b0),
        .xcvr1_resel(1'b0),
        .xcvr1_resel_id(4'h0),
        .xcvr1_tx_data(),
        .xcvr1_tx_parity(),
        .xcvr1_ack_count(xcvr1_ack_count),
        .xcvr1_arb_start(xcvr1_arb_start),
        .xcvr1_qas(),
        .xcvr1_own_id(),
        .xcvr1_sel_start(xcvr1_sel_start),
        .xcvr1_sel_id(),
        .xcvr1_xfer_period(),
        .xcvr1_xfer_wide(),
        .xcvr1_bus_reset_out(xcvr1_bus_reset_out),
        .host1_cmd_data(64'h0),
        .host1_cmd_valid(1'b0),
        .host1_cmd_ready(host1_cmd_ready),
        .host1_cpl_data(),
        .host1_cpl_valid(host1_cpl_valid),
        .host1_cpl_ready(1'b0),
        .host1_wr_data(32'h0),
        .host1_wr_valid(1'b0),
        .host1_wr_ready(host1_wr_ready),
        .host1_rd_data(),
        .host1_rd_valid(host1_rd_valid),
        .host1_rd_ready(1'b0),

        .csr_req(1'b0),
        .csr_write(1'b0),
        .csr_addr(12'h000),
        .csr_wdata(32'h0),
        .csr_rdata(),
        .csr_ack(csr_ack)
    );

    logic [1:0][11:0] channel_controls;

    assign channel_controls[0] = {host0_cmd_ready, host0_cpl_valid, host0_wr_ready, host0_rd_valid,
                                  xcvr0_ack_count, xcvr0_arb_start, xcvr0_sel_start, xcvr0_bus_reset_out};
    assign channel_controls[1] = {host1_cmd_ready, host1_cpl_valid, host1_wr_ready, host1_rd_valid,
                                  xcvr1_ack_count, xcvr1_arb_start, xcvr1_sel_start, xcvr1_bus_reset_out};

    int failures = 0;

    task automatic check_channels();
        for (int channel = 0; channel < 2; channel++) begin
            if ($isunknown(channel_controls[channel])) begin
                failures++;
                if (failures <= 10) begin
                    $display("%t: channel %0d controls %b", $time, channel, channel_controls[channel]);
                end
            end
        end
    endtask

    task automatic check_register_port();
        if ($isunknown(csr_ack)) begin
            failures++;
            if (failures <= 10) begin
                $display("%t: csr_ack %b", $time, csr_ack);
            end
        end
    endtask

    // Both pins are released off the clock edges, as a board would.
    initial begin
        #(RESET_NS);
        #3.1;
        reg_rst_n = 1'b1;
        #5.3;
        core_rst_n = 1'b1;
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        wait (core_rst_n && reg_rst_n);

        repeat (SETTLE_CYCLES) @(negedge core_clk);

        fork
            repeat (CHECK_CYCLES) begin
                @(negedge core_clk);
                check_channels();
            end
            repeat (CHECK_CYCLES * 4 / 10) begin
                @(negedge reg_clk);
                check_register_port();
            end
        join

        if (failures == 0) begin
            $display("PASS: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
            $finish;
        end else begin
            $display("FAIL: %0d unknown control output samples", failures);
            $fatal(1);
        end
    end

endmodule
