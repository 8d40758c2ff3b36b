// Top of the engine: two SCSI channels, the register port with its crossing,
// the register file and the reset control.

module scsi_engine #(
    parameter int CONTEXTS = 4
) (
    // clocks, resets and test
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    // scan chains are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    // transceiver, channel 0
    input  logic [31:0]  xcvr0_rx_data,
    input  logic [3:0]   xcvr0_rx_parity,
    input  logic [7:0]   xcvr0_req_count,
    input  logic [2:0]   xcvr0_phase,
    input  logic         xcvr0_bus_free,
    input  logic         xcvr0_bus_reset_in,
    input  logic         xcvr0_arb_won,
    input  logic         xcvr0_arb_lost,
    input  logic         xcvr0_sel_done,
    input  logic         xcvr0_sel_timeout,
    input  logic         xcvr0_resel,
    input  logic [3:0]   xcvr0_resel_id,
    output logic [31:0]  xcvr0_tx_data,
    output logic [3:0]   xcvr0_tx_parity,
    output logic [7:0]   xcvr0_ack_count,
    output logic         xcvr0_arb_start,
    output logic         xcvr0_qas,
    output logic [3:0]   xcvr0_own_id,
    output logic         xcvr0_sel_start,
    output logic [3:0]   xcvr0_sel_id,
    output logic [7:0]   xcvr0_xfer_period,
    output logic         xcvr0_xfer_wide,
    output logic         xcvr0_bus_reset_out,

    // host bridge, channel 0
    input  logic [63:0]  host0_cmd_data,
    input  logic         host0_cmd_valid,
    output logic         host0_cmd_ready,
    output logic [63:0]  host0_cpl_data,
    output logic         host0_cpl_valid,
    input  logic         host0_cpl_ready,
    input  logic [31:0]  host0_wr_data,
    input  logic         host0_wr_valid,
    output logic         host0_wr_ready,
    output logic [31:0]  host0_rd_data,
    output logic         host0_rd_valid,
    input  logic         host0_rd_ready,

    // transceiver, channel 1
    input  logic [31:0]  xcvr1_rx_data,
    input  logic [3:0]   xcvr1_rx_parity,
    input  logic [7:0]   xcvr1_req_count,
    input  logic [2:0]   xcvr1_phase,
    input  logic         xcvr1_bus_free,
    input  logic         xcvr1_bus_reset_in,
    input  logic         xcvr1_arb_won,
    input  logic         xcvr1_arb_lost,
    input  logic         xcvr1_sel_done,
    input  logic         xcvr1_sel_timeout,
    input  logic         xcvr1_resel,
    input  logic [3:0]   xcvr1_resel_id,
    output logic [31:0]  xcvr1_tx_data,
    output logic [3:0]   xcvr1_tx_parity,
    output logic [7:0]   xcvr1_ack_count,
    output logic         xcvr1_arb_start,
    output logic         xcvr1_qas,
    output logic [3:0]   xcvr1_own_id,
    output logic         xcvr1_sel_start,
    output logic [3:0]   xcvr1_sel_id,
    output logic [7:0]   xcvr1_xfer_period,
    output logic         xcvr1_xfer_wide,
    output logic         xcvr1_bus_reset_out,

    // host bridge, channel 1
    input  logic [63:0]  host1_cmd_data,
    input  logic         host1_cmd_valid,
    output logic         host1_cmd_ready,
    output logic [63:0]  host1_cpl_data,
    output logic         host1_cpl_valid,
    input  logic         host1_cpl_ready,
    input  logic [31:0]  host1_wr_data,
    input  logic         host1_wr_valid,
    output logic         host1_wr_ready,
    output logic [31:0]  host1_rd_data,
    output logic         host1_rd_valid,
    input  logic         host1_rd_ready,

    // register port
    input  logic         csr_req,
    input  logic         csr_write,
    // byte address bits [1:0] are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  csr_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  csr_wdata,
    output logic [31:0]  csr_rdata,
    output logic         csr_ack
);

    logic             core_reset_n;
    logic             reg_reset_n;
    logic             quiesce;
    logic             hold;

    logic             core_request;
    logic [11:2]      request_address;
    logic             request_write;
    logic [31:0]      request_data;
    logic             core_acknowledge;
    logic [31:0]      acknowledge_data;

    logic [1:0]       enable;
    logic [1:0][3:0]  own_id;
    logic [1:0]       qas;
    logic [1:0]       nexus_req;
    logic             nexus_write;
    logic [7:0]       nexus_index;
    logic [31:0]      nexus_wdata;
    logic [1:0]       nexus_ack;
    logic [1:0][31:0] nexus_rdata;
    logic [1:0]       connected;
    logic [1:0]       bus_reset_active;
    logic [1:0][8:0]  tags_in_use;
    logic [1:0]       crc_error_event;
    logic [1:0]       parity_error_event;
    logic [1:0]       protocol_error_event;

    assign scan_out = 8'h00;

    // resets
    reset_control u_reset_control (
        .core_clk(core_clk),
        .reg_clk(reg_clk),
        .core_rst_n(core_rst_n),
        .reg_rst_n(reg_rst_n),
        .test_mode(test_mode),
        .core_reset_n(core_reset_n),
        .reg_reset_n(reg_reset_n),
        .quiesce(quiesce),
        .hold(hold)
    );

    // registers
    register_port u_register_port (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_reset_n),
        .core_clk(core_clk),
        .hold(hold),
        .csr_req(csr_req),
        .csr_write(csr_write),
        .csr_addr(csr_addr[11:2]),
        .csr_wdata(csr_wdata),
        .csr_ack(csr_ack),
        .csr_rdata(csr_rdata),
        .core_request(core_request),
        .address(request_address),
        .write(request_write),
        .write_data(request_data),
        .core_acknowledge(core_acknowledge),
        .read_data(acknowledge_data)
    );

    register_file u_register_file (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(core_request),
        .address(request_address),
        .write(request_write),
        .write_data(request_data),
        .acknowledge(core_acknowledge),
        .read_data(acknowledge_data),
        .enable(enable),
        .own_id(own_id),
        .qas(qas),
        .nexus_req(nexus_req),
        .nexus_write(nexus_write),
        .nexus_index(nexus_index),
        .nexus_wdata(nexus_wdata),
        .nexus_ack(nexus_ack),
        .nexus_rdata(nexus_rdata),
        .connected(connected),
        .bus_reset_active(bus_reset_active),
        .tags_in_use(tags_in_use),
        .crc_error_event(crc_error_event),
        .parity_error_event(parity_error_event),
        .protocol_error_event(protocol_error_event)
    );

    // channel 0
    scsi_channel #(
        .CONTEXTS(CONTEXTS)
    ) u_channel0 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .quiesce(quiesce),
        .scan_en(scan_en),

        // transceiver
        .xcvr_rx_data(xcvr0_rx_data),
        .xcvr_rx_parity(xcvr0_rx_parity),
        .xcvr_req_count(xcvr0_req_count),
        .xcvr_phase(xcvr0_phase),
        .xcvr_bus_free(xcvr0_bus_free),
        .xcvr_bus_reset_in(xcvr0_bus_reset_in),
        .xcvr_arb_won(xcvr0_arb_won),
        .xcvr_arb_lost(xcvr0_arb_lost),
        .xcvr_sel_done(xcvr0_sel_done),
        .xcvr_sel_timeout(xcvr0_sel_timeout),
        .xcvr_resel(xcvr0_resel),
        .xcvr_resel_id(xcvr0_resel_id),
        .xcvr_tx_data(xcvr0_tx_data),
        .xcvr_tx_parity(xcvr0_tx_parity),
        .xcvr_ack_count(xcvr0_ack_count),
        .xcvr_arb_start(xcvr0_arb_start),
        .xcvr_qas(xcvr0_qas),
        .xcvr_own_id(xcvr0_own_id),
        .xcvr_sel_start(xcvr0_sel_start),
        .xcvr_sel_id(xcvr0_sel_id),
        .xcvr_xfer_period(xcvr0_xfer_period),
        .xcvr_xfer_wide(xcvr0_xfer_wide),
        .xcvr_bus_reset_out(xcvr0_bus_reset_out),

        // host bridge
        .host_cmd_data(host0_cmd_data),
        .host_cmd_valid(host0_cmd_valid),
        .host_cmd_ready(host0_cmd_ready),
        .host_cpl_data(host0_cpl_data),
        .host_cpl_valid(host0_cpl_valid),
        .host_cpl_ready(host0_cpl_ready),
        .host_wr_data(host0_wr_data),
        .host_wr_valid(host0_wr_valid),
        .host_wr_ready(host0_wr_ready),
        .host_rd_data(host0_rd_data),
        .host_rd_valid(host0_rd_valid),
        .host_rd_ready(host0_rd_ready),

        // register file
        .enable(enable[0]),
        .own_id(own_id[0]),
        .qas(qas[0]),
        .nexus_req(nexus_req[0]),
        .nexus_write(nexus_write),
        .nexus_index(nexus_index),
        .nexus_wdata(nexus_wdata),
        .nexus_ack(nexus_ack[0]),
        .nexus_rdata(nexus_rdata[0]),
        .connected(connected[0]),
        .bus_reset_active(bus_reset_active[0]),
        .tags_in_use(tags_in_use[0]),
        .crc_error_event(crc_error_event[0]),
        .parity_error_event(parity_error_event[0]),
        .protocol_error_event(protocol_error_event[0])
    );

    // channel 1
    scsi_channel #(
        .CONTEXTS(CONTEXTS)
    ) u_channel1 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .quiesce(quiesce),
        .scan_en(scan_en),

        // transceiver
        .xcvr_rx_data(xcvr1_rx_data),
        .xcvr_rx_parity(xcvr1_rx_parity),
        .xcvr_req_count(xcvr1_req_count),
        .xcvr_phase(xcvr1_phase),
        .xcvr_bus_free(xcvr1_bus_free),
        .xcvr_bus_reset_in(xcvr1_bus_reset_in),
        .xcvr_arb_won(xcvr1_arb_won),
        .xcvr_arb_lost(xcvr1_arb_lost),
        .xcvr_sel_done(xcvr1_sel_done),
        .xcvr_sel_timeout(xcvr1_sel_timeout),
        .xcvr_resel(xcvr1_resel),
        .xcvr_resel_id(xcvr1_resel_id),
        .xcvr_tx_data(xcvr1_tx_data),
        .xcvr_tx_parity(xcvr1_tx_parity),
        .xcvr_ack_count(xcvr1_ack_count),
        .xcvr_arb_start(xcvr1_arb_start),
        .xcvr_qas(xcvr1_qas),
        .xcvr_own_id(xcvr1_own_id),
        .xcvr_sel_start(xcvr1_sel_start),
        .xcvr_sel_id(xcvr1_sel_id),
        .xcvr_xfer_period(xcvr1_xfer_period),
        .xcvr_xfer_wide(xcvr1_xfer_wide),
        .xcvr_bus_reset_out(xcvr1_bus_reset_out),

        // host bridge
        .host_cmd_data(host1_cmd_data),
        .host_cmd_valid(host1_cmd_valid),
        .host_cmd_ready(host1_cmd_ready),
        .host_cpl_data(host1_cpl_data),
        .host_cpl_valid(host1_cpl_valid),
        .host_cpl_ready(host1_cpl_ready),
        .host_wr_data(host1_wr_data),
        .host_wr_valid(host1_wr_valid),
        .host_wr_ready(host1_wr_ready),
        .host_rd_data(host1_rd_data),
        .host_rd_valid(host1_rd_valid),
        .host_rd_ready(host1_rd_ready),

        // register file
        .enable(enable[1]),
        .own_id(own_id[1]),
        .qas(qas[1]),
        .nexus_req(nexus_req[1]),
        .nexus_write(nexus_write),
        .nexus_index(nexus_index),
        .nexus_wdata(nexus_wdata),
        .nexus_ack(nexus_ack[1]),
        .nexus_rdata(nexus_rdata[1]),
        .connected(connected[1]),
        .bus_reset_active(bus_reset_active[1]),
        .tags_in_use(tags_in_use[1]),
        .crc_error_event(crc_error_event[1]),
        .parity_error_event(parity_error_event[1]),
        .protocol_error_event(protocol_error_event[1])
    );

endmodule
