// Port rules of one channel that hold whatever the traffic
`timescale 1ns/1ps

module channel_port_checker #(
  parameter int CHANNEL = 0
) (
  input logic        clk,
  input logic        core_rst_n,
  input logic        cmd_ready,
  input logic [63:0] cpl_data,
  input logic        cpl_valid,
  input logic        cpl_ready,
  input logic        wr_ready,
  input logic [31:0] rd_data,
  input logic        rd_valid,
  input logic        rd_ready,
  input logic [31:0] tx_data,
  input logic [3:0]  tx_parity,
  input logic [7:0]  ack_count,
  input logic        arb_start,
  input logic        qas,
  input logic [3:0]  own_id,
  input logic        sel_start,
  input logic [3:0]  sel_id,
  input logic [7:0]  xfer_period,
  input logic        xfer_wide,
  input logic        bus_reset_out
);

  import scsi_bench_pkg::*;
  import channel_model_pkg::*;

  int       reset_cycles = 0;
  int       disabled_cycles = 0;
  bit       cpl_valid_last = 0;
  bit       rd_valid_last = 0;
  bit [63:0] cpl_last = '0;
  bit [31:0] rd_last = '0;
  bit [7:0] ack_last = '0;
  bit       started = 0;
  bit       rest_reported = 0;

  function automatic bit at_rest();
    return cmd_ready === 1'b0 && cpl_valid === 1'b0 && cpl_data === '0 && wr_ready === 1'b0 &&
           rd_valid === 1'b0 && rd_data === '0 && tx_data === '0 && tx_parity === '0 &&
           ack_count === '0 && arb_start === 1'b0 && sel_start === 1'b0 && sel_id === '0 &&
           xfer_period === '0 && xfer_wide === 1'b0 && bus_reset_out === 1'b0;
  endfunction

  function automatic string outputs();
    return $sformatf({"cmd_ready %b cpl %b/%h wr_ready %b rd %b/%h tx %h/%h ack_count %h arb_start %b sel_start %b ",
                      "sel_id %h xfer %h/%b bus_reset_out %b own_id %h qas %b"},
                     cmd_ready, cpl_valid, cpl_data, wr_ready, rd_valid, rd_data, tx_data, tx_parity, ack_count,
                     arb_start, sel_start, sel_id, xfer_period, xfer_wide, bus_reset_out, own_id, qas);
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) reset_cycles <= reset_cycles + 1;
    else reset_cycles <= 0;
  end

  always @(negedge clk) if (channels[CHANNEL] != null) begin
    channel_model model;
    model = channels[CHANNEL];
    if (!core_rst_n) begin
      // the third edge may still carry a transfer decided before the reset
      if (reset_cycles >= 4) begin
        if (cmd_ready !== 1'b0 || cpl_valid !== 1'b0 || wr_ready !== 1'b0 || rd_valid !== 1'b0 ||
            arb_start !== 1'b0 || sel_start !== 1'b0)
          bench_error($sformatf("channel %0d: a transfer port is active %0d cycles into the core reset",
                                CHANNEL, reset_cycles));
        if (ack_count !== ack_last && ack_count !== 8'h00)
          bench_error($sformatf("channel %0d: ack_count moves from %h to %h %0d cycles into the core reset",
                                CHANNEL, ack_last, ack_count, reset_cycles));
      end
      if (reset_cycles >= 20 && (own_id !== 4'd7 || qas !== 1'b0 || ack_count !== 8'h00))
        bench_error($sformatf("channel %0d: outputs not at their reset values %0d cycles into the core reset: %s",
                              CHANNEL, reset_cycles, outputs()));
      started = 1;
    end else if (started) begin
      // the ready read here is the one driven for the last cycle
      if (cpl_valid_last && !cpl_ready && (cpl_valid !== 1'b1 || cpl_data !== cpl_last))
        bench_error($sformatf("channel %0d: completion %h changed to %h before it was taken", CHANNEL,
                              cpl_last, cpl_data));
      if (rd_valid_last && !rd_ready && (rd_valid !== 1'b1 || rd_data !== rd_last))
        bench_error($sformatf("channel %0d: read word %h changed to %h before it was taken", CHANNEL,
                              rd_last, rd_data));
      disabled_cycles = model.enabled ? 0 : disabled_cycles + 1;
      // one report for each disabled spell
      if (disabled_cycles > 10 && !rest_reported &&
          (!at_rest() || (!model.config_changing && (own_id !== model.own_id || qas !== model.qas))))
      begin
        bench_error($sformatf("channel %0d: outputs of the disabled channel not at rest: %s", CHANNEL, outputs()));
        rest_reported = 1;
      end
      if (model.enabled) rest_reported = 0;
    end
    ack_last = ack_count;
    cpl_last = cpl_data;
    rd_last = rd_data;
    cpl_valid_last = core_rst_n && cpl_valid === 1'b1;
    rd_valid_last = core_rst_n && rd_valid === 1'b1;
  end

endmodule
