// Register port master on reg_clk with its handshake checks
`timescale 1ns/1ps

module register_port_bfm (
  input  logic        clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        csr_req = 0,
  output logic        csr_write = 0,
  output logic [11:0] csr_addr = '0,
  output logic [31:0] csr_wdata = '0,
  input  logic [31:0] csr_rdata,
  input  logic        csr_ack
);

  import scsi_bench_pkg::*;

  bit     ack_last = 0;
  bit     req_last = 0;
  bit     reset_last = 0;
  realtime core_fall = -1.0e9;
  bit     core_low = 0;
  int     accesses = 0;
  int     unanswered = 0;
  int     timeout_cycles = 400;
  bit     busy = 0;
  realtime ack_time = 0.0;

  always @(negedge core_rst_n) core_fall = $realtime;

  // handshake rules
  always @(negedge clk) begin
    if (!reg_rst_n) begin
      if (csr_ack === 1'b1 && reset_last)
        bench_error("csr_ack is 1 while reg_rst_n is asserted");
    end else begin
      if (csr_ack && !ack_last) begin
        if (!req_last)
          bench_error("csr_ack rose with no request");
        if (!core_rst_n && $realtime - core_fall > 70.0)
          bench_error("csr_ack rose while the core is in reset");
      end
      if (!csr_ack && ack_last && req_last && csr_req)
        bench_error("csr_ack fell while csr_req is still 1");
    end
    reset_last = !reg_rst_n;
    ack_last = csr_ack === 1'b1;
    req_last = csr_req;
  end

  // one four-phase access; acked is 0 if a register reset dropped it
  task automatic access(input bit write, input bit [11:0] address, input word_t data,
                        output word_t read_data, output bit acked);
    int waited = 0;
    acked = 0;
    read_data = 0;
    // two processes may share the port
    while (busy) @(negedge clk);
    busy = 1;
    @(negedge clk);
    while (csr_ack !== 1'b0 || !reg_rst_n) begin
      @(negedge clk);
      if (++waited > timeout_cycles) begin
        bench_error("csr_ack stays 1 before an access");
        busy = 0;
        return;
      end
    end
    csr_req <= 1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    accesses++;
    waited = 0;
    forever begin
      @(negedge clk);
      if (!reg_rst_n) begin
        csr_req <= 0;
        unanswered++;
        busy = 0;
        return;
      end
      if (csr_ack === 1'b1) break;
      if (core_rst_n) waited++;
      if (waited > timeout_cycles) begin
        bench_error($sformatf("no csr_ack for the %s of %h", write ? "write" : "read", address));
        csr_req <= 0;
        busy = 0;
        return;
      end
    end
    read_data = csr_rdata;
    ack_time = $realtime;
    acked = 1;
    csr_req <= 0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (!reg_rst_n || csr_ack === 1'b0) break;
      if (++waited > timeout_cycles) begin
        bench_error("csr_ack stays 1 after the request fell");
        break;
      end
    end
    busy = 0;
  endtask

  task automatic write(bit [11:0] address, word_t data);
    word_t ignored;
    bit acked;
    do access(1, address, data, ignored, acked); while (!acked && error_count == 0);
  endtask

  task automatic read(bit [11:0] address, output word_t data);
    bit acked;
    do access(0, address, 0, data, acked); while (!acked && error_count == 0);
  endtask

  task automatic check(bit [11:0] address, word_t expected, word_t mask = '1);
    word_t data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

endmodule
