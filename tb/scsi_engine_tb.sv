// Self-checking testbench of scsi_engine
`timescale 1ns/1ps

module scsi_engine_tb;

  import scsi_bench_pkg::*;
  import channel_model_pkg::*;

  // clocks and resets
  real  core_period = 7.3;
  real  reg_period = 20.0;
  logic core_clk = 0;
  logic reg_clk = 0;
  wire  core_rst_n;
  wire  reg_rst_n;
  wire  reset_done;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  longint core_cycle = 0;
  int     seed = 1;
  real    limit_us = 4000.0;

  initial begin
    real period;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    #(1.7);
    forever #(reg_period / 2) reg_clk = ~reg_clk;
  end

  initial begin
    #(0.3);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // scan inputs move at random and must change nothing
  always @(negedge core_clk) scan_in <= 8'(mix(word_t'(core_cycle) ^ word_t'(seed)));

  // channel 0 wires
  wire [31:0] xcvr0_rx_data, xcvr0_tx_data;
  wire [3:0]  xcvr0_rx_parity, xcvr0_tx_parity, xcvr0_resel_id, xcvr0_own_id, xcvr0_sel_id;
  wire [7:0]  xcvr0_req_count, xcvr0_ack_count, xcvr0_xfer_period;
  wire [2:0]  xcvr0_phase;
  wire        xcvr0_bus_free, xcvr0_bus_reset_in, xcvr0_arb_won, xcvr0_arb_lost, xcvr0_sel_done;
  wire        xcvr0_sel_timeout, xcvr0_resel, xcvr0_arb_start, xcvr0_qas, xcvr0_sel_start;
  wire        xcvr0_xfer_wide, xcvr0_bus_reset_out;
  wire [63:0] host0_cmd_data, host0_cpl_data;
  wire [31:0] host0_wr_data, host0_rd_data;
  wire        host0_cmd_valid, host0_cmd_ready, host0_cpl_valid, host0_cpl_ready;
  wire        host0_wr_valid, host0_wr_ready, host0_rd_valid, host0_rd_ready;

  // channel 1 wires
  wire [31:0] xcvr1_rx_data, xcvr1_tx_data;
  wire [3:0]  xcvr1_rx_parity, xcvr1_tx_parity, xcvr1_resel_id, xcvr1_own_id, xcvr1_sel_id;
  wire [7:0]  xcvr1_req_count, xcvr1_ack_count, xcvr1_xfer_period;
  wire [2:0]  xcvr1_phase;
  wire        xcvr1_bus_free, xcvr1_bus_reset_in, xcvr1_arb_won, xcvr1_arb_lost, xcvr1_sel_done;
  wire        xcvr1_sel_timeout, xcvr1_resel, xcvr1_arb_start, xcvr1_qas, xcvr1_sel_start;
  wire        xcvr1_xfer_wide, xcvr1_bus_reset_out;
  wire [63:0] host1_cmd_data, host1_cpl_data;
  wire [31:0] host1_wr_data, host1_rd_data;
  wire        host1_cmd_valid, host1_cmd_ready, host1_cpl_valid, host1_cpl_ready;
  wire        host1_wr_valid, host1_wr_ready, host1_rd_valid, host1_rd_ready;

  // register port wires
  wire        csr_req, csr_write, csr_ack;
  wire [11:0] csr_addr;
  wire [31:0] csr_wdata, csr_rdata;

  scsi_engine dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .xcvr0_rx_data       (xcvr0_rx_data),
    .xcvr0_rx_parity     (xcvr0_rx_parity),
    .xcvr0_req_count     (xcvr0_req_count),
    .xcvr0_phase         (xcvr0_phase),
    .xcvr0_bus_free      (xcvr0_bus_free),
    .xcvr0_bus_reset_in  (xcvr0_bus_reset_in),
    .xcvr0_arb_won       (xcvr0_arb_won),
    .xcvr0_arb_lost      (xcvr0_arb_lost),
    .xcvr0_sel_done      (xcvr0_sel_done),
    .xcvr0_sel_timeout   (xcvr0_sel_timeout),
    .xcvr0_resel         (xcvr0_resel),
    .xcvr0_resel_id      (xcvr0_resel_id),
    .xcvr0_tx_data       (xcvr0_tx_data),
    .xcvr0_tx_parity     (xcvr0_tx_parity),
    .xcvr0_ack_count     (xcvr0_ack_count),
    .xcvr0_arb_start     (xcvr0_arb_start),
    .xcvr0_qas           (xcvr0_qas),
    .xcvr0_own_id        (xcvr0_own_id),
    .xcvr0_sel_start     (xcvr0_sel_start),
    .xcvr0_sel_id        (xcvr0_sel_id),
    .xcvr0_xfer_period   (xcvr0_xfer_period),
    .xcvr0_xfer_wide     (xcvr0_xfer_wide),
    .xcvr0_bus_reset_out (xcvr0_bus_reset_out),
    .xcvr1_rx_data       (xcvr1_rx_data),
    .xcvr1_rx_parity     (xcvr1_rx_parity),
    .xcvr1_req_count     (xcvr1_req_count),
    .xcvr1_phase         (xcvr1_phase),
    .xcvr1_bus_free      (xcvr1_bus_free),
    .xcvr1_bus_reset_in  (xcvr1_bus_reset_in),
    .xcvr1_arb_won       (xcvr1_arb_won),
    .xcvr1_arb_lost      (xcvr1_arb_lost),
    .xcvr1_sel_done      (xcvr1_sel_done),
    .xcvr1_sel_timeout   (xcvr1_sel_timeout),
    .xcvr1_resel         (xcvr1_resel),
    .xcvr1_resel_id      (xcvr1_resel_id),
    .xcvr1_tx_data       (xcvr1_tx_data),
    .xcvr1_tx_parity     (xcvr1_tx_parity),
    .xcvr1_ack_count     (xcvr1_ack_count),
    .xcvr1_arb_start     (xcvr1_arb_start),
    .xcvr1_qas           (xcvr1_qas),
    .xcvr1_own_id        (xcvr1_own_id),
    .xcvr1_sel_start     (xcvr1_sel_start),
    .xcvr1_sel_id        (xcvr1_sel_id),
    .xcvr1_xfer_period   (xcvr1_xfer_period),
    .xcvr1_xfer_wide     (xcvr1_xfer_wide),
    .xcvr1_bus_reset_out (xcvr1_bus_reset_out),
    .host0_cmd_data      (host0_cmd_data),
    .host0_cmd_valid     (host0_cmd_valid),
    .host0_cmd_ready     (host0_cmd_ready),
    .host0_cpl_data      (host0_cpl_data),
    .host0_cpl_valid     (host0_cpl_valid),
    .host0_cpl_ready     (host0_cpl_ready),
    .host0_wr_data       (host0_wr_data),
    .host0_wr_valid      (host0_wr_valid),
    .host0_wr_ready      (host0_wr_ready),
    .host0_rd_data       (host0_rd_data),
    .host0_rd_valid      (host0_rd_valid),
    .host0_rd_ready      (host0_rd_ready),
    .host1_cmd_data      (host1_cmd_data),
    .host1_cmd_valid     (host1_cmd_valid),
    .host1_cmd_ready     (host1_cmd_ready),
    .host1_cpl_data      (host1_cpl_data),
    .host1_cpl_valid     (host1_cpl_valid),
    .host1_cpl_ready     (host1_cpl_ready),
    .host1_wr_data       (host1_wr_data),
    .host1_wr_valid      (host1_wr_valid),
    .host1_wr_ready      (host1_wr_ready),
    .host1_rd_data       (host1_rd_data),
    .host1_rd_valid      (host1_rd_valid),
    .host1_rd_ready      (host1_rd_ready),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_rdata           (csr_rdata),
    .csr_ack             (csr_ack)
  );

  scsi_bus_bfm #(.CHANNEL(0)) u_bus0 (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_data       (xcvr0_rx_data),
    .rx_parity     (xcvr0_rx_parity),
    .req_count     (xcvr0_req_count),
    .phase         (xcvr0_phase),
    .bus_free      (xcvr0_bus_free),
    .bus_reset_in  (xcvr0_bus_reset_in),
    .arb_won       (xcvr0_arb_won),
    .arb_lost      (xcvr0_arb_lost),
    .sel_done      (xcvr0_sel_done),
    .sel_timeout   (xcvr0_sel_timeout),
    .resel         (xcvr0_resel),
    .resel_id      (xcvr0_resel_id),
    .tx_data       (xcvr0_tx_data),
    .tx_parity     (xcvr0_tx_parity),
    .ack_count     (xcvr0_ack_count),
    .arb_start     (xcvr0_arb_start),
    .qas           (xcvr0_qas),
    .own_id        (xcvr0_own_id),
    .sel_start     (xcvr0_sel_start),
    .sel_id        (xcvr0_sel_id),
    .xfer_period   (xcvr0_xfer_period),
    .xfer_wide     (xcvr0_xfer_wide),
    .bus_reset_out (xcvr0_bus_reset_out)
  );

  scsi_bus_bfm #(.CHANNEL(1)) u_bus1 (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_data       (xcvr1_rx_data),
    .rx_parity     (xcvr1_rx_parity),
    .req_count     (xcvr1_req_count),
    .phase         (xcvr1_phase),
    .bus_free      (xcvr1_bus_free),
    .bus_reset_in  (xcvr1_bus_reset_in),
    .arb_won       (xcvr1_arb_won),
    .arb_lost      (xcvr1_arb_lost),
    .sel_done      (xcvr1_sel_done),
    .sel_timeout   (xcvr1_sel_timeout),
    .resel         (xcvr1_resel),
    .resel_id      (xcvr1_resel_id),
    .tx_data       (xcvr1_tx_data),
    .tx_parity     (xcvr1_tx_parity),
    .ack_count     (xcvr1_ack_count),
    .arb_start     (xcvr1_arb_start),
    .qas           (xcvr1_qas),
    .own_id        (xcvr1_own_id),
    .sel_start     (xcvr1_sel_start),
    .sel_id        (xcvr1_sel_id),
    .xfer_period   (xcvr1_xfer_period),
    .xfer_wide     (xcvr1_xfer_wide),
    .bus_reset_out (xcvr1_bus_reset_out)
  );

  host_bridge_bfm #(.CHANNEL(0)) u_host0 (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_data   (host0_cmd_data),
    .cmd_valid  (host0_cmd_valid),
    .cmd_ready  (host0_cmd_ready),
    .cpl_data   (host0_cpl_data),
    .cpl_valid  (host0_cpl_valid),
    .cpl_ready  (host0_cpl_ready),
    .wr_data    (host0_wr_data),
    .wr_valid   (host0_wr_valid),
    .wr_ready   (host0_wr_ready),
    .rd_data    (host0_rd_data),
    .rd_valid   (host0_rd_valid),
    .rd_ready   (host0_rd_ready)
  );

  host_bridge_bfm #(.CHANNEL(1)) u_host1 (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_data   (host1_cmd_data),
    .cmd_valid  (host1_cmd_valid),
    .cmd_ready  (host1_cmd_ready),
    .cpl_data   (host1_cpl_data),
    .cpl_valid  (host1_cpl_valid),
    .cpl_ready  (host1_cpl_ready),
    .wr_data    (host1_wr_data),
    .wr_valid   (host1_wr_valid),
    .wr_ready   (host1_wr_ready),
    .rd_data    (host1_rd_data),
    .rd_valid   (host1_rd_valid),
    .rd_ready   (host1_rd_ready)
  );

  channel_port_checker #(.CHANNEL(0)) u_check0 (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .cmd_ready     (host0_cmd_ready),
    .cpl_data      (host0_cpl_data),
    .cpl_valid     (host0_cpl_valid),
    .cpl_ready     (host0_cpl_ready),
    .wr_ready      (host0_wr_ready),
    .rd_data       (host0_rd_data),
    .rd_valid      (host0_rd_valid),
    .rd_ready      (host0_rd_ready),
    .tx_data       (xcvr0_tx_data),
    .tx_parity     (xcvr0_tx_parity),
    .ack_count     (xcvr0_ack_count),
    .arb_start     (xcvr0_arb_start),
    .qas           (xcvr0_qas),
    .own_id        (xcvr0_own_id),
    .sel_start     (xcvr0_sel_start),
    .sel_id        (xcvr0_sel_id),
    .xfer_period   (xcvr0_xfer_period),
    .xfer_wide     (xcvr0_xfer_wide),
    .bus_reset_out (xcvr0_bus_reset_out)
  );

  channel_port_checker #(.CHANNEL(1)) u_check1 (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .cmd_ready     (host1_cmd_ready),
    .cpl_data      (host1_cpl_data),
    .cpl_valid     (host1_cpl_valid),
    .cpl_ready     (host1_cpl_ready),
    .wr_ready      (host1_wr_ready),
    .rd_data       (host1_rd_data),
    .rd_valid      (host1_rd_valid),
    .rd_ready      (host1_rd_ready),
    .tx_data       (xcvr1_tx_data),
    .tx_parity     (xcvr1_tx_parity),
    .ack_count     (xcvr1_ack_count),
    .arb_start     (xcvr1_arb_start),
    .qas           (xcvr1_qas),
    .own_id        (xcvr1_own_id),
    .sel_start     (xcvr1_sel_start),
    .sel_id        (xcvr1_sel_id),
    .xfer_period   (xcvr1_xfer_period),
    .xfer_wide     (xcvr1_xfer_wide),
    .bus_reset_out (xcvr1_bus_reset_out)
  );

  scsi_engine_tests u_tests (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .reset_done (reset_done),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .csr_ack    (csr_ack)
  );

  // scan outputs rest at 0 once both domains have been reset
  always @(negedge core_clk)
    if (reset_done && scan_out !== 8'h00) bench_error($sformatf("scan_out is %h in functional operation", scan_out));

  // watchdog
  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_error($sformatf("watchdog: still running after %0.0f us", limit_us));
    $display("%s", channels[0].state());
    $display("%s", channels[1].state());
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
