// Channel data path: transceiver port registers, credit loop, framer, deframer, FIFO control and host data port.

module channel_data_path (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         quiesce,

    // transceiver pins
    input  logic [31:0]  xcvr_rx_data,
    input  logic [3:0]   xcvr_rx_parity,
    input  logic [7:0]   xcvr_req_count,
    input  logic [2:0]   xcvr_phase,
    input  logic         xcvr_bus_free,
    input  logic         xcvr_bus_reset_in,
    input  logic         xcvr_arb_won,
    input  logic         xcvr_arb_lost,
    input  logic         xcvr_sel_done,
    input  logic         xcvr_sel_timeout,
    input  logic         xcvr_resel,
    input  logic [3:0]   xcvr_resel_id,
    output logic [31:0]  xcvr_tx_data,
    output logic [3:0]   xcvr_tx_parity,
    output logic [7:0]   xcvr_ack_count,
    output logic         xcvr_arb_start,
    output logic         xcvr_qas,
    output logic [3:0]   xcvr_own_id,
    output logic         xcvr_sel_start,
    output logic [3:0]   xcvr_sel_id,
    output logic [7:0]   xcvr_xfer_period,
    output logic         xcvr_xfer_wide,
    output logic         xcvr_bus_reset_out,

    // host data pins
    input  logic [31:0]  host_wr_data,
    input  logic         host_wr_valid,
    output logic         host_wr_ready,
    output logic [31:0]  host_rd_data,
    output logic         host_rd_valid,
    input  logic         host_rd_ready,

    // registered bus control, to and from the sequencer
    output logic         link_bus_free,
    output logic         link_bus_reset_in,
    output logic         link_arb_won,
    output logic         link_arb_lost,
    output logic         link_sel_done,
    output logic         link_sel_timeout,
    output logic         link_resel,
    output logic [3:0]   link_resel_id,
    output logic [2:0]   link_phase,
    input  logic         link_arb_start,
    input  logic         link_qas,
    input  logic [3:0]   link_own_id,
    input  logic         link_sel_start,
    input  logic [3:0]   link_sel_id,
    input  logic [7:0]   link_xfer_period,
    input  logic         link_xfer_wide,
    input  logic         link_bus_reset_out,

    // control to data path
    input  logic         connected,
    input  logic [7:0]   offset,
    input  logic         nexus_req,
    input  logic         nexus_write,
    input  logic [3:0]   nexus_lun,
    input  logic [7:0]   nexus_offset,
    input  logic         frame_cmd_valid,
    output logic         frame_cmd_ready,
    input  logic [7:0]   frame_cmd_tag,
    input  logic [3:0]   frame_cmd_lun,
    input  logic [1:0]   frame_cmd_attr,
    input  logic [7:0]   frame_cmd_tmf,
    input  logic [19:0]  frame_cmd_length,
    input  logic [127:0] frame_cmd_cdb,
    input  logic         out_iu_valid,
    output logic         out_iu_ready,
    input  logic [15:0]  out_iu_length,
    input  logic [1:0]   out_iu_align,
    input  logic [14:0]  out_iu_words,
    input  logic         lq_reply_valid,
    input  logic         lq_reply_accept,
    input  logic         lq_reply_clear,
    input  logic [3:0]   lq_room,
    input  logic [3:0]   connected_target,
    input  logic         in_release_valid,
    // The burst's word count comes with the release, so only the length's
    // two low bits are used here, for the pad bytes of the last word.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  in_release_length,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [1:0]   in_release_align,
    input  logic [14:0]  in_release_words,
    input  logic         flush,

    // data path to control
    output logic         lq_valid,
    output logic [7:0]   lq_type,
    output logic [7:0]   lq_tag,
    output logic [3:0]   lq_lun,
    output logic [23:0]  lq_length,
    output logic         lq_crc_ok,
    output logic [3:0]   lq_target,
    output logic         store_busy,
    output logic         store_blocked,
    output logic         status_valid,
    output logic [7:0]   status_code,
    output logic         status_ok,
    output logic         data_in_done,
    output logic         data_in_crc_error,
    output logic         data_in_parity_error,
    output logic         data_out_done,
    output logic         cmd_out_done,
    output logic         protocol_error,
    output logic         parity_error_event,
    output logic         crc_error_event,
    output logic         out_burst_idle,
    output logic         in_burst_started,

    // outbound FIFO macro, port A writes and port B reads
    output logic         fifo_out_wr_en,
    output logic [7:0]   fifo_out_wr_addr,
    output logic [31:0]  fifo_out_wr_data,
    output logic         fifo_out_rd_en,
    output logic [7:0]   fifo_out_rd_addr,
    input  logic [31:0]  fifo_out_rd_data,

    // inbound FIFO macro
    output logic         fifo_in_wr_en,
    output logic [7:0]   fifo_in_wr_addr,
    output logic [31:0]  fifo_in_wr_data,
    output logic         fifo_in_rd_en,
    output logic [7:0]   fifo_in_rd_addr,
    input  logic [31:0]  fifo_in_rd_data
);


    // port side
    logic [31:0] rx_word;
    logic        rx_parity_error;
    logic [7:0]  req_count;
    logic        ack_step;
    logic        out_grant;
    logic        out_pop;
    logic        rx_strobe;
    logic        phase_in;
    logic        count_protocol_error;
    logic        iu_protocol_error;

    // ready buffer
    logic        push;
    logic [31:0] push_word;
    logic [3:0]  push_parity;
    logic        push_cmd_end;
    logic        push_data_end;
    logic [31:0] head_word;
    logic [3:0]  head_parity;

    // outbound FIFO
    logic        burst_open;
    logic [14:0] burst_words;
    logic [8:0]  out_count;
    logic        out_read;
    logic        out_write;
    logic [31:0] out_write_data;
    logic [31:0] out_read_word;

    // L_Qs kept in the outbound FIFO
    logic        store_free;
    logic        store_write;
    logic [31:0] store_write_data;
    logic        store_read;
    logic        store_clear;
    logic [5:0]  lq_places;
    logic        store_usable;
    logic        iu_boundary;
    logic        end_next;
    logic        end_second;

    // inbound FIFO
    logic        in_write;
    logic [31:0] in_write_data;
    logic        in_commit_all;
    logic        in_commit_mark;
    logic        in_set_mark;
    logic        in_pop_mark;
    logic [3:0]  in_mark_count;
    logic        in_rollback;
    logic        in_cut_now;
    logic        in_cut_mark;
    logic [8:0]  in_mark_value;
    logic [8:0]  in_write_end;
    logic [8:0]  in_used;
    logic        in_read;
    logic        in_cut_clear;
    logic [8:0]  in_available;
    logic        in_cut_reached;
    logic        in_hold;

    xcvr_port u_xcvr_port (
        .clk                (clk),
        .rst_n              (rst_n),
        .quiesce            (quiesce),
        .xcvr_rx_data       (xcvr_rx_data),
        .xcvr_rx_parity     (xcvr_rx_parity),
        .xcvr_req_count     (xcvr_req_count),
        .xcvr_phase         (xcvr_phase),
        .xcvr_bus_free      (xcvr_bus_free),
        .xcvr_bus_reset_in  (xcvr_bus_reset_in),
        .xcvr_arb_won       (xcvr_arb_won),
        .xcvr_arb_lost      (xcvr_arb_lost),
        .xcvr_sel_done      (xcvr_sel_done),
        .xcvr_sel_timeout   (xcvr_sel_timeout),
        .xcvr_resel         (xcvr_resel),
        .xcvr_resel_id      (xcvr_resel_id),
        .xcvr_tx_data       (xcvr_tx_data),
        .xcvr_tx_parity     (xcvr_tx_parity),
        .xcvr_ack_count     (xcvr_ack_count),
        .xcvr_arb_start     (xcvr_arb_start),
        .xcvr_qas           (xcvr_qas),
        .xcvr_own_id        (xcvr_own_id),
        .xcvr_sel_start     (xcvr_sel_start),
        .xcvr_sel_id        (xcvr_sel_id),
        .xcvr_xfer_period   (xcvr_xfer_period),
        .xcvr_xfer_wide     (xcvr_xfer_wide),
        .xcvr_bus_reset_out (xcvr_bus_reset_out),
        .link_bus_free      (link_bus_free),
        .link_bus_reset_in  (link_bus_reset_in),
        .link_arb_won       (link_arb_won),
        .link_arb_lost      (link_arb_lost),
        .link_sel_done      (link_sel_done),
        .link_sel_timeout   (link_sel_timeout),
        .link_resel         (link_resel),
        .link_resel_id      (link_resel_id),
        .link_phase         (link_phase),
        .link_arb_start     (link_arb_start),
        .link_qas           (link_qas),
        .link_own_id        (link_own_id),
        .link_sel_start     (link_sel_start),
        .link_sel_id        (link_sel_id),
        .link_xfer_period   (link_xfer_period),
        .link_xfer_wide     (link_xfer_wide),
        .link_bus_reset_out (link_bus_reset_out),
        .rx_word            (rx_word),
        .rx_parity_error    (rx_parity_error),
        .req_count          (req_count),
        .ack_step           (ack_step),
        .tx_load            (out_pop),
        .tx_word            (head_word),
        .tx_parity          (head_parity)
    );

    credit_counter u_credit_counter (
        .clk            (clk),
        .rst_n          (rst_n),
        .quiesce        (quiesce),
        .flush          (flush),
        .bus_reset      (link_bus_reset_in),
        .req_count      (req_count),
        .ack_count      (xcvr_ack_count),
        .phase          (link_phase),
        .bus_free       (link_bus_free),
        .connected      (connected),
        .offset         (offset),
        .nexus_req      (nexus_req),
        .nexus_write    (nexus_write),
        .nexus_lun      (nexus_lun),
        .nexus_offset   (nexus_offset),
        .in_used        (in_used),
        .in_hold        (in_hold),
        .out_push       (push),
        .lq_places      (lq_places),
        .out_push_end   (push_cmd_end | push_data_end),
        .store_usable   (store_usable),
        .iu_boundary    (iu_boundary),
        .end_next       (end_next),
        .end_second     (end_second),
        .ack_step       (ack_step),
        .out_grant      (out_grant),
        .out_pop        (out_pop),
        .rx_strobe      (rx_strobe),
        .protocol_error (count_protocol_error)
    );

    ready_buffer u_ready_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .push          (push),
        .push_word     (push_word),
        .push_parity   (push_parity),
        .push_cmd_end  (push_cmd_end),
        .push_data_end (push_data_end),
        .pop           (out_pop),
        .head_word     (head_word),
        .head_parity   (head_parity),
        .cmd_out_done  (cmd_out_done),
        .data_out_done (data_out_done)
    );

    // The framer's buffer slots come back at the grant, a cycle before the word
    // leaves, because with the later pop the refill loop takes all eight slots
    // and a single bubble in DATA OUT repeats for the rest of the phase.
    iu_framer u_iu_framer (
        .clk              (clk),
        .rst_n            (rst_n),
        .quiesce          (quiesce),
        .flush            (flush),
        .frame_cmd_valid  (frame_cmd_valid),
        .frame_cmd_ready  (frame_cmd_ready),
        .frame_cmd_tag    (frame_cmd_tag),
        .frame_cmd_lun    (frame_cmd_lun),
        .frame_cmd_attr   (frame_cmd_attr),
        .frame_cmd_tmf    (frame_cmd_tmf),
        .frame_cmd_length (frame_cmd_length),
        .frame_cmd_cdb    (frame_cmd_cdb),
        .out_iu_valid     (out_iu_valid),
        .out_iu_ready     (out_iu_ready),
        .out_iu_length    (out_iu_length),
        .out_iu_align     (out_iu_align),
        .out_iu_words     (out_iu_words),
        .burst_open       (burst_open),
        .burst_words      (burst_words),
        .out_count        (out_count),
        .out_read         (out_read),
        .out_read_data    (fifo_out_rd_data),
        .out_read_word    (out_read_word),
        .pop              (out_grant),
        .push             (push),
        .push_word        (push_word),
        .push_parity      (push_parity),
        .push_cmd_end     (push_cmd_end),
        .push_data_end    (push_data_end)
    );

    assign phase_in = (link_phase == 3'b001) & ~link_bus_free;

    assign protocol_error = count_protocol_error | iu_protocol_error;

    // no write burst holds the outbound FIFO
    assign store_free = out_burst_idle & (out_count == 9'd0);

    iu_deframer u_iu_deframer (
        .clk                  (clk),
        .rst_n                (rst_n),
        .flush                (flush),
        .rx_word              (rx_word),
        .rx_parity_error      (rx_parity_error),
        .rx_strobe            (rx_strobe),
        .phase_in             (phase_in),
        .lq_reply_valid       (lq_reply_valid),
        .lq_reply_accept      (lq_reply_accept),
        .lq_reply_clear       (lq_reply_clear),
        .lq_valid             (lq_valid),
        .lq_type              (lq_type),
        .lq_tag               (lq_tag),
        .lq_lun               (lq_lun),
        .lq_length            (lq_length),
        .lq_crc_ok            (lq_crc_ok),
        .status_valid         (status_valid),
        .status_code          (status_code),
        .status_ok            (status_ok),
        .data_in_done         (data_in_done),
        .data_in_crc_error    (data_in_crc_error),
        .data_in_parity_error (data_in_parity_error),
        .parity_error_event   (parity_error_event),
        .crc_error_event      (crc_error_event),
        .protocol_error       (iu_protocol_error),
        .in_write             (in_write),
        .in_write_data        (in_write_data),
        .in_commit_all        (in_commit_all),
        .in_commit_mark       (in_commit_mark),
        .in_set_mark          (in_set_mark),
        .in_pop_mark          (in_pop_mark),
        .in_mark_count        (in_mark_count),
        .in_rollback          (in_rollback),
        .in_cut_now           (in_cut_now),
        .in_cut_mark          (in_cut_mark),
        .in_mark_value        (in_mark_value),
        .lq_room              (lq_room),
        .connected_target     (connected_target),
        .lq_target            (lq_target),
        .in_write_end         (in_write_end),
        .bus_reset            (link_bus_reset_in),
        .store_free           (store_free),
        .store_level          (out_count),
        .lq_places            (lq_places),
        .store_usable         (store_usable),
        .iu_boundary          (iu_boundary),
        .end_next             (end_next),
        .end_second           (end_second),
        .store_busy           (store_busy),
        .store_blocked        (store_blocked),
        .store_write          (store_write),
        .store_write_data     (store_write_data),
        .store_read           (store_read),
        .store_read_data      (out_read_word),
        .store_clear          (store_clear)
    );

    fifo_control u_fifo_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .out_write        (out_write),
        .out_write_data   (out_write_data),
        .out_read         (out_read),
        .out_count        (out_count),
        .store_write      (store_write),
        .store_write_data (store_write_data),
        .store_read       (store_read),
        .store_clear      (store_clear),
        .fifo_out_wr_en   (fifo_out_wr_en),
        .fifo_out_wr_addr (fifo_out_wr_addr),
        .fifo_out_wr_data (fifo_out_wr_data),
        .fifo_out_rd_en   (fifo_out_rd_en),
        .fifo_out_rd_addr (fifo_out_rd_addr),
        .in_write         (in_write),
        .in_write_data    (in_write_data),
        .in_commit_all    (in_commit_all),
        .in_commit_mark   (in_commit_mark),
        .in_set_mark      (in_set_mark),
        .in_pop_mark      (in_pop_mark),
        .in_mark_count    (in_mark_count),
        .in_rollback      (in_rollback),
        .in_cut_now       (in_cut_now),
        .in_cut_mark      (in_cut_mark),
        .in_mark_value    (in_mark_value),
        .in_write_end     (in_write_end),
        .in_used          (in_used),
        .in_read          (in_read),
        .in_cut_clear     (in_cut_clear),
        .in_available     (in_available),
        .in_cut_reached   (in_cut_reached),
        .fifo_in_wr_en    (fifo_in_wr_en),
        .fifo_in_wr_addr  (fifo_in_wr_addr),
        .fifo_in_wr_data  (fifo_in_wr_data),
        .fifo_in_rd_en    (fifo_in_rd_en),
        .fifo_in_rd_addr  (fifo_in_rd_addr)
    );

    host_data_port u_host_data_port (
        .clk               (clk),
        .rst_n             (rst_n),
        .quiesce           (quiesce),
        .host_wr_data      (host_wr_data),
        .host_wr_valid     (host_wr_valid),
        .host_wr_ready     (host_wr_ready),
        .host_rd_data      (host_rd_data),
        .host_rd_valid     (host_rd_valid),
        .host_rd_ready     (host_rd_ready),
        .burst_open        (burst_open),
        .burst_words       (burst_words),
        .out_burst_idle    (out_burst_idle),
        .out_full          (out_count[8]),
        .out_write         (out_write),
        .out_write_data    (out_write_data),
        .in_release_valid  (in_release_valid),
        .in_release_length (in_release_length[1:0]),
        .in_release_align  (in_release_align),
        .in_release_words  (in_release_words),
        .in_hold           (in_hold),
        .in_burst_started  (in_burst_started),
        .in_available      (in_available),
        .in_cut_reached    (in_cut_reached),
        .in_read           (in_read),
        .in_cut_clear      (in_cut_clear),
        .in_read_data      (fifo_in_rd_data)
    );

endmodule
