// South-edge port registers of one channel.

module xcvr_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        quiesce,

    input  logic [31:0] xcvr_rx_data,
    input  logic [3:0]  xcvr_rx_parity,
    input  logic [7:0]  xcvr_req_count,
    input  logic [2:0]  xcvr_phase,
    input  logic        xcvr_bus_free,
    input  logic        xcvr_bus_reset_in,
    input  logic        xcvr_arb_won,
    input  logic        xcvr_arb_lost,
    input  logic        xcvr_sel_done,
    input  logic        xcvr_sel_timeout,
    input  logic        xcvr_resel,
    input  logic [3:0]  xcvr_resel_id,
    output logic [31:0] xcvr_tx_data,
    output logic [3:0]  xcvr_tx_parity,
    output logic [7:0]  xcvr_ack_count,
    output logic        xcvr_arb_start,
    output logic        xcvr_qas,
    output logic [3:0]  xcvr_own_id,
    output logic        xcvr_sel_start,
    output logic [3:0]  xcvr_sel_id,
    output logic [7:0]  xcvr_xfer_period,
    output logic        xcvr_xfer_wide,
    output logic        xcvr_bus_reset_out,

    output logic        link_bus_free,
    output logic        link_bus_reset_in,
    output logic        link_arb_won,
    output logic        link_arb_lost,
    output logic        link_sel_done,
    output logic        link_sel_timeout,
    output logic        link_resel,
    output logic [3:0]  link_resel_id,
    output logic [2:0]  link_phase,
    input  logic        link_arb_start,
    input  logic        link_qas,
    input  logic [3:0]  link_own_id,
    input  logic        link_sel_start,
    input  logic [3:0]  link_sel_id,
    input  logic [7:0]  link_xfer_period,
    input  logic        link_xfer_wide,
    input  logic        link_bus_reset_out,

    output logic [31:0] rx_word,
    output logic        rx_parity_error,
    output logic [7:0]  req_count,
    input  logic        ack_step,
    input  logic        tx_load,
    input  logic [31:0] tx_word,
    input  logic [3:0]  tx_parity
);

    logic [3:0] rx_parity_q;

    // received word
    always_ff @(posedge clk) begin
        rx_word     <= xcvr_rx_data;
        rx_parity_q <= xcvr_rx_parity;
    end

    // odd parity per byte
    always_comb begin
        rx_parity_error = 1'b0;
        for (int i = 0; i < 4; i++) begin
            rx_parity_error = rx_parity_error | ~(^{rx_parity_q[i], rx_word[8*i +: 8]});
        end
    end

    // bus control in
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_count         <= 8'd0;
            link_phase        <= 3'd0;
            link_bus_free     <= 1'b1;
            link_bus_reset_in <= 1'b0;
            link_arb_won      <= 1'b0;
            link_arb_lost     <= 1'b0;
            link_sel_done     <= 1'b0;
            link_sel_timeout  <= 1'b0;
            link_resel        <= 1'b0;
            link_resel_id     <= 4'd0;
        end else begin
            req_count         <= xcvr_req_count;
            link_phase        <= xcvr_phase;
            link_bus_free     <= xcvr_bus_free;
            link_bus_reset_in <= xcvr_bus_reset_in;
            link_arb_won      <= xcvr_arb_won;
            link_arb_lost     <= xcvr_arb_lost;
            link_sel_done     <= xcvr_sel_done;
            link_sel_timeout  <= xcvr_sel_timeout;
            link_resel        <= xcvr_resel;
            link_resel_id     <= xcvr_resel_id;
        end
    end

    // bus control out, the own ID resting at its register's reset value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xcvr_arb_start     <= 1'b0;
            xcvr_qas           <= 1'b0;
            xcvr_own_id        <= 4'd7;
            xcvr_sel_start     <= 1'b0;
            xcvr_sel_id        <= 4'd0;
            xcvr_xfer_period   <= 8'd0;
            xcvr_xfer_wide     <= 1'b0;
            xcvr_bus_reset_out <= 1'b0;
        end else begin
            xcvr_arb_start     <= link_arb_start & ~quiesce;
            xcvr_qas           <= link_qas;
            xcvr_own_id        <= link_own_id;
            xcvr_sel_start     <= link_sel_start & ~quiesce;
            xcvr_sel_id        <= link_sel_id;
            xcvr_xfer_period   <= link_xfer_period;
            xcvr_xfer_wide     <= link_xfer_wide;
            xcvr_bus_reset_out <= link_bus_reset_out;
        end
    end

    // ACK count, cleared the cycle after the bus is seen free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xcvr_ack_count <= 8'd0;
        end else if (link_bus_free) begin
            xcvr_ack_count <= 8'd0;
        end else begin
            xcvr_ack_count <= xcvr_ack_count + {7'd0, ack_step};
        end
    end

    // transmitted word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xcvr_tx_data   <= 32'd0;
            xcvr_tx_parity <= 4'd0;
        end else if (tx_load) begin
            xcvr_tx_data   <= tx_word;
            xcvr_tx_parity <= tx_parity;
        end
    end

endmodule
