// One SCSI channel: data path, control and its six memories.

module scsi_channel #(
    parameter int CONTEXTS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         quiesce,
    input  logic         scan_en,

    // transceiver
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

    // host bridge
    input  logic [63:0]  host_cmd_data,
    input  logic         host_cmd_valid,
    output logic         host_cmd_ready,
    output logic [63:0]  host_cpl_data,
    output logic         host_cpl_valid,
    input  logic         host_cpl_ready,
    input  logic [31:0]  host_wr_data,
    input  logic         host_wr_valid,
    output logic         host_wr_ready,
    output logic [31:0]  host_rd_data,
    output logic         host_rd_valid,
    input  logic         host_rd_ready,

    // register file
    input  logic         enable,
    input  logic [3:0]   own_id,
    input  logic         qas,
    input  logic         nexus_req,
    input  logic         nexus_write,
    input  logic [7:0]   nexus_index,
    input  logic [31:0]  nexus_wdata,
    output logic         nexus_ack,
    output logic [31:0]  nexus_rdata,
    output logic         connected,
    output logic         bus_reset_active,
    output logic [8:0]   tags_in_use,
    output logic         crc_error_event,
    output logic         parity_error_event,
    output logic         protocol_error_event
);

    // control clock, kept running a few cycles after enable falls so that
    // every pulse and handshake output has returned to 0
    logic       control_clk;
    logic [1:0] enable_delay;
    logic       nexus_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_delay <= '0;
        end else begin
            enable_delay <= {enable_delay[0], enable};
        end
    end

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (enable || |enable_delay || nexus_req || nexus_busy || host_cpl_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // bus control between port and sequencer
    logic       link_bus_free;
    logic       link_bus_reset_in;
    logic       link_arb_won;
    logic       link_arb_lost;
    logic       link_sel_done;
    logic       link_sel_timeout;
    logic       link_resel;
    logic [3:0] link_resel_id;
    logic       link_arb_start;
    logic       link_sel_start;
    logic [3:0] link_sel_id;
    logic [7:0] link_xfer_period;
    logic       link_xfer_wide;
    logic       link_bus_reset_out;

    // phase errors are found in the data path, so the phase is not used here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] link_phase;
    /* verilator lint_on UNUSEDSIGNAL */

    // control to data path
    logic [7:0]   offset;
    logic         frame_cmd_valid;
    logic         frame_cmd_ready;
    logic [7:0]   frame_cmd_tag;
    logic [3:0]   frame_cmd_lun;
    logic [1:0]   frame_cmd_attr;
    logic [7:0]   frame_cmd_tmf;
    logic [19:0]  frame_cmd_length;
    logic [127:0] frame_cmd_cdb;
    logic         out_iu_valid;
    logic         out_iu_ready;
    logic [15:0]  out_iu_length;
    logic [1:0]   out_iu_align;
    logic [14:0]  out_iu_words;
    logic         lq_reply_valid;
    logic         lq_reply_accept;
    logic         lq_reply_clear;
    logic [3:0]   lq_room;
    logic [3:0]   connected_target;
    logic         in_release_valid;
    logic [15:0]  in_release_length;
    logic [1:0]   in_release_align;
    logic [14:0]  in_release_words;
    logic         flush;
    logic         frame_discard;

    // data path to control
    logic         lq_valid;
    logic [7:0]   lq_type;
    logic [7:0]   lq_tag;
    logic [23:0]  lq_length;
    logic         lq_crc_ok;
    logic [3:0]   lq_target;
    logic         store_busy;
    logic         store_blocked;
    logic         status_valid;
    logic [7:0]   status_code;
    logic         status_ok;
    logic         data_in_done;
    logic         data_in_crc_error;
    logic         data_in_parity_error;
    logic         path_protocol_error;
    logic         out_burst_idle;
    logic         in_burst_started;

    // the L_Q's LUN is not checked, and the end of an outbound IU needs no action
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]   lq_lun;
    logic         data_out_done;
    logic         cmd_out_done;
    /* verilator lint_on UNUSEDSIGNAL */

    // FIFO macros
    logic         fifo_out_wr_en;
    logic [7:0]   fifo_out_wr_addr;
    logic [31:0]  fifo_out_wr_data;
    logic         fifo_out_rd_en;
    logic [7:0]   fifo_out_rd_addr;
    logic [31:0]  fifo_out_rd_data;
    logic         fifo_in_wr_en;
    logic [7:0]   fifo_in_wr_addr;
    logic [31:0]  fifo_in_wr_data;
    logic         fifo_in_rd_en;
    logic [7:0]   fifo_in_rd_addr;
    logic [31:0]  fifo_in_rd_data;

    // data path
    channel_data_path u_data_path (
        .clk                  (clk),
        .rst_n                (rst_n),
        .quiesce              (quiesce),

        .xcvr_rx_data         (xcvr_rx_data),
        .xcvr_rx_parity       (xcvr_rx_parity),
        .xcvr_req_count       (xcvr_req_count),
        .xcvr_phase           (xcvr_phase),
        .xcvr_bus_free        (xcvr_bus_free),
        .xcvr_bus_reset_in    (xcvr_bus_reset_in),
        .xcvr_arb_won         (xcvr_arb_won),
        .xcvr_arb_lost        (xcvr_arb_lost),
        .xcvr_sel_done        (xcvr_sel_done),
        .xcvr_sel_timeout     (xcvr_sel_timeout),
        .xcvr_resel           (xcvr_resel),
        .xcvr_resel_id        (xcvr_resel_id),
        .xcvr_tx_data         (xcvr_tx_data),
        .xcvr_tx_parity       (xcvr_tx_parity),
        .xcvr_ack_count       (xcvr_ack_count),
        .xcvr_arb_start       (xcvr_arb_start),
        .xcvr_qas             (xcvr_qas),
        .xcvr_own_id          (xcvr_own_id),
        .xcvr_sel_start       (xcvr_sel_start),
        .xcvr_sel_id          (xcvr_sel_id),
        .xcvr_xfer_period     (xcvr_xfer_period),
        .xcvr_xfer_wide       (xcvr_xfer_wide),
        .xcvr_bus_reset_out   (xcvr_bus_reset_out),

        .host_wr_data         (host_wr_data),
        .host_wr_valid        (host_wr_valid),
        .host_wr_ready        (host_wr_ready),
        .host_rd_data         (host_rd_data),
        .host_rd_valid        (host_rd_valid),
        .host_rd_ready        (host_rd_ready),

        .link_bus_free        (link_bus_free),
        .link_bus_reset_in    (link_bus_reset_in),
        .link_arb_won         (link_arb_won),
        .link_arb_lost        (link_arb_lost),
        .link_sel_done        (link_sel_done),
        .link_sel_timeout     (link_sel_timeout),
        .link_resel           (link_resel),
        .link_resel_id        (link_resel_id),
        .link_phase           (link_phase),
        .link_arb_start       (link_arb_start),
        .link_qas             (qas),
        .link_own_id          (own_id),
        .link_sel_start       (link_sel_start),
        .link_sel_id          (link_sel_id),
        .link_xfer_period     (link_xfer_period),
        .link_xfer_wide       (link_xfer_wide),
        .link_bus_reset_out   (link_bus_reset_out),

        .connected            (connected),
        .offset               (offset),
        .nexus_req            (nexus_req),
        .nexus_write          (nexus_write),
        .nexus_lun            (nexus_index[3:0]),
        .nexus_offset         (nexus_wdata[31:24]),
        .frame_cmd_valid      (frame_cmd_valid),
        .frame_cmd_ready      (frame_cmd_ready),
        .frame_cmd_tag        (frame_cmd_tag),
        .frame_cmd_lun        (frame_cmd_lun),
        .frame_cmd_attr       (frame_cmd_attr),
        .frame_cmd_tmf        (frame_cmd_tmf),
        .frame_cmd_length     (frame_cmd_length),
        .frame_cmd_cdb        (frame_cmd_cdb),
        .out_iu_valid         (out_iu_valid),
        .out_iu_ready         (out_iu_ready),
        .out_iu_length        (out_iu_length),
        .out_iu_align         (out_iu_align),
        .out_iu_words         (out_iu_words),
        .lq_reply_valid       (lq_reply_valid),
        .lq_reply_accept      (lq_reply_accept),
        .lq_reply_clear       (lq_reply_clear),
        .lq_room              (lq_room),
        .connected_target     (connected_target),
        .in_release_valid     (in_release_valid),
        .in_release_length    (in_release_length),
        .in_release_align     (in_release_align),
        .in_release_words     (in_release_words),
        .flush                (flush || frame_discard),

        .lq_valid             (lq_valid),
        .lq_type              (lq_type),
        .lq_tag               (lq_tag),
        .lq_lun               (lq_lun),
        .lq_length            (lq_length),
        .lq_crc_ok            (lq_crc_ok),
        .lq_target            (lq_target),
        .store_busy           (store_busy),
        .store_blocked        (store_blocked),
        .status_valid         (status_valid),
        .status_code          (status_code),
        .status_ok            (status_ok),
        .data_in_done         (data_in_done),
        .data_in_crc_error    (data_in_crc_error),
        .data_in_parity_error (data_in_parity_error),
        .data_out_done        (data_out_done),
        .cmd_out_done         (cmd_out_done),
        .protocol_error       (path_protocol_error),
        .parity_error_event   (parity_error_event),
        .crc_error_event      (crc_error_event),
        .out_burst_idle       (out_burst_idle),
        .in_burst_started     (in_burst_started),

        .fifo_out_wr_en       (fifo_out_wr_en),
        .fifo_out_wr_addr     (fifo_out_wr_addr),
        .fifo_out_wr_data     (fifo_out_wr_data),
        .fifo_out_rd_en       (fifo_out_rd_en),
        .fifo_out_rd_addr     (fifo_out_rd_addr),
        .fifo_out_rd_data     (fifo_out_rd_data),
        .fifo_in_wr_en        (fifo_in_wr_en),
        .fifo_in_wr_addr      (fifo_in_wr_addr),
        .fifo_in_wr_data      (fifo_in_wr_data),
        .fifo_in_rd_en        (fifo_in_rd_en),
        .fifo_in_rd_addr      (fifo_in_rd_addr),
        .fifo_in_rd_data      (fifo_in_rd_data)
    );

    sram_dp_256x32 u_fifo_out (
        .clk     (clk),
        .wr_en   (fifo_out_wr_en),
        .wr_addr (fifo_out_wr_addr),
        .wr_data (fifo_out_wr_data),
        .rd_en   (fifo_out_rd_en),
        .rd_addr (fifo_out_rd_addr),
        .rd_data (fifo_out_rd_data)
    );

    sram_dp_256x32 u_fifo_in (
        .clk     (clk),
        .wr_en   (fifo_in_wr_en),
        .wr_addr (fifo_in_wr_addr),
        .wr_data (fifo_in_wr_data),
        .rd_en   (fifo_in_rd_en),
        .rd_addr (fifo_in_rd_addr),
        .rd_data (fifo_in_rd_data)
    );

    // sequencer to queue manager
    logic       bus_ready;
    logic       frame_allowed;
    logic       select_request;
    logic [3:0] select_target;
    logic       task_protocol_error;
    logic       event_arb_won;
    logic       event_sel_done;
    logic       event_sel_timeout;
    logic       event_drop;
    logic       event_resel;
    logic       event_disconnect;
    logic       event_bus_reset;

    bus_sequencer u_bus_sequencer (
        .clk                  (control_clk),
        .rst_n                (rst_n),
        .quiesce              (quiesce),
        .enable               (enable),

        .bus_free             (link_bus_free),
        .bus_reset_in         (link_bus_reset_in),
        .arb_won              (link_arb_won),
        .arb_lost             (link_arb_lost),
        .sel_done             (link_sel_done),
        .sel_timeout          (link_sel_timeout),
        .resel                (link_resel),
        .resel_id             (link_resel_id),
        .arb_start            (link_arb_start),
        .sel_start            (link_sel_start),
        .sel_id               (link_sel_id),
        .bus_reset_out        (link_bus_reset_out),

        .connected            (connected),
        .flush                (flush),
        .path_protocol_error  (path_protocol_error),

        .select_request       (select_request),
        .select_target        (select_target),
        .task_protocol_error  (task_protocol_error),
        .frame_allowed        (frame_allowed),
        .bus_ready            (bus_ready),
        .connected_target     (connected_target),
        .event_arb_won        (event_arb_won),
        .event_sel_done       (event_sel_done),
        .event_sel_timeout    (event_sel_timeout),
        .event_drop           (event_drop),
        .event_resel          (event_resel),
        .event_disconnect     (event_disconnect),
        .event_bus_reset      (event_bus_reset),

        .bus_reset_active     (bus_reset_active),
        .protocol_error_event (protocol_error_event)
    );

    // host command port
    logic        command_waiting;
    logic [63:0] command_beat;
    logic        command_admit;
    logic        beat_valid;
    logic [1:0]  beat_index;
    logic        beat_taken;
    logic        message_valid;
    logic [63:0] message_data;
    logic        message_ready;

    host_command_port u_host_command_port (
        .clk               (control_clk),
        .rst_n             (rst_n),
        .quiesce           (quiesce),
        .enable            (enable),
        .host_cmd_data     (host_cmd_data),
        .host_cmd_valid    (host_cmd_valid),
        .host_cmd_ready    (host_cmd_ready),
        .host_cpl_data     (host_cpl_data),
        .host_cpl_valid    (host_cpl_valid),
        .host_cpl_ready    (host_cpl_ready),
        .command_waiting   (command_waiting),
        .command_beat      (command_beat),
        .command_admit     (command_admit),
        .beat_valid        (beat_valid),
        .beat_index        (beat_index),
        .beat_taken        (beat_taken),
        .message_valid     (message_valid),
        .message_data      (message_data),
        .message_ready     (message_ready),
        .in_release_valid  (in_release_valid),
        .in_release_length (in_release_length),
        .in_release_align  (in_release_align),
        .in_release_words  (in_release_words)
    );

    // context cache
    logic        cache_lookup;
    logic [3:0]  cache_lookup_target;
    logic [7:0]  cache_lookup_tag;
    logic        cache_hit;
    logic        cache_activate;
    logic        cache_invalidate_hit;
    logic        cache_install;
    logic [3:0]  cache_install_target;
    logic [7:0]  cache_install_tag;
    logic [3:0]  cache_install_lun;
    logic        cache_install_read;
    logic [31:0] cache_install_pointer;
    logic [19:0] cache_install_remaining;
    logic [1:0]  cache_install_errors;
    logic        cache_advance;
    logic [15:0] cache_advance_length;
    logic        cache_add_errors;
    logic [1:0]  cache_new_errors;
    logic        cache_deactivate;
    logic        cache_invalidate_all;
    logic        active_valid;
    logic [3:0]  active_target;
    logic [7:0]  active_tag;
    logic [3:0]  active_lun;
    logic        active_read;
    logic [31:0] active_pointer;
    logic [19:0] active_remaining;
    logic [1:0]  active_errors;

    context_cache #(
        .CONTEXTS (CONTEXTS)
    ) u_context_cache (
        .clk               (control_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .lookup            (cache_lookup),
        .lookup_target     (cache_lookup_target),
        .lookup_tag        (cache_lookup_tag),
        .lookup_hit        (cache_hit),
        .activate_hit      (cache_activate),
        .invalidate_hit    (cache_invalidate_hit),
        .install           (cache_install),
        .install_target    (cache_install_target),
        .install_tag       (cache_install_tag),
        .install_lun       (cache_install_lun),
        .install_read      (cache_install_read),
        .install_pointer   (cache_install_pointer),
        .install_remaining (cache_install_remaining),
        .install_errors    (cache_install_errors),
        .advance           (cache_advance),
        .advance_length    (cache_advance_length),
        .add_errors        (cache_add_errors),
        .new_errors        (cache_new_errors),
        .deactivate        (cache_deactivate),
        .invalidate_all    (cache_invalidate_all),
        .active_valid      (active_valid),
        .active_target     (active_target),
        .active_tag        (active_tag),
        .active_lun        (active_lun),
        .active_read       (active_read),
        .active_pointer    (active_pointer),
        .active_remaining  (active_remaining),
        .active_errors     (active_errors)
    );

    // queue manager and its tables
    logic        queue_a_en;
    logic        queue_b_en;
    logic        queue_ab_write;
    logic [7:0]  queue_ab_addr;
    logic [63:0] queue_ab_wdata;
    logic [63:0] queue_a_rdata;
    logic [63:0] queue_b_rdata;
    logic        queue_c_en;
    logic        queue_c_write;
    logic [7:0]  queue_c_addr;
    logic [63:0] queue_c_wdata;
    logic [63:0] queue_c_rdata;
    logic        nexus_en;
    logic        nexus_write_en;
    logic [7:0]  nexus_addr;
    logic [31:0] nexus_mem_wdata;
    logic [31:0] nexus_mem_rdata;

    queue_manager u_queue_manager (
        .clk                     (control_clk),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .enable                  (enable),

        .command_waiting         (command_waiting),
        .command_beat            (command_beat),
        .command_admit           (command_admit),
        .beat_valid              (beat_valid),
        .beat_index              (beat_index),
        .beat_taken              (beat_taken),
        .message_valid           (message_valid),
        .message_data            (message_data),
        .message_ready           (message_ready),

        .bus_ready               (bus_ready),
        .frame_allowed           (frame_allowed),
        .connected               (connected),
        .connected_target        (connected_target),
        .flush                   (flush),
        .event_arb_won           (event_arb_won),
        .event_sel_done          (event_sel_done),
        .event_sel_timeout       (event_sel_timeout),
        .event_drop              (event_drop),
        .event_resel             (event_resel),
        .event_disconnect        (event_disconnect),
        .event_bus_reset         (event_bus_reset),
        .select_request          (select_request),
        .select_target           (select_target),
        .task_protocol_error     (task_protocol_error),
        .frame_discard           (frame_discard),

        .offset                  (offset),
        .xfer_period             (link_xfer_period),
        .xfer_wide               (link_xfer_wide),

        .frame_cmd_valid         (frame_cmd_valid),
        .frame_cmd_ready         (frame_cmd_ready),
        .frame_cmd_tag           (frame_cmd_tag),
        .frame_cmd_lun           (frame_cmd_lun),
        .frame_cmd_attr          (frame_cmd_attr),
        .frame_cmd_tmf           (frame_cmd_tmf),
        .frame_cmd_length        (frame_cmd_length),
        .frame_cmd_cdb           (frame_cmd_cdb),
        .out_iu_valid            (out_iu_valid),
        .out_iu_ready            (out_iu_ready),
        .out_iu_length           (out_iu_length),
        .out_iu_align            (out_iu_align),
        .out_iu_words            (out_iu_words),
        .out_burst_idle          (out_burst_idle),
        .in_burst_started        (in_burst_started),

        .lq_valid                (lq_valid),
        .lq_type                 (lq_type),
        .lq_tag                  (lq_tag),
        .lq_length               (lq_length),
        .lq_crc_ok               (lq_crc_ok),
        .lq_target               (lq_target),
        .store_busy              (store_busy),
        .store_blocked           (store_blocked),
        .lq_reply_valid          (lq_reply_valid),
        .lq_reply_accept         (lq_reply_accept),
        .lq_reply_clear          (lq_reply_clear),
        .lq_room                 (lq_room),
        .status_valid            (status_valid),
        .status_code             (status_code),
        .status_ok               (status_ok),
        .data_in_done            (data_in_done),
        .data_in_crc_error       (data_in_crc_error),
        .data_in_parity_error    (data_in_parity_error),

        .cache_lookup            (cache_lookup),
        .cache_lookup_target     (cache_lookup_target),
        .cache_lookup_tag        (cache_lookup_tag),
        .cache_hit               (cache_hit),
        .cache_activate          (cache_activate),
        .cache_invalidate_hit    (cache_invalidate_hit),
        .cache_install           (cache_install),
        .cache_install_target    (cache_install_target),
        .cache_install_tag       (cache_install_tag),
        .cache_install_lun       (cache_install_lun),
        .cache_install_read      (cache_install_read),
        .cache_install_pointer   (cache_install_pointer),
        .cache_install_remaining (cache_install_remaining),
        .cache_install_errors    (cache_install_errors),
        .cache_advance           (cache_advance),
        .cache_advance_length    (cache_advance_length),
        .cache_add_errors        (cache_add_errors),
        .cache_new_errors        (cache_new_errors),
        .cache_deactivate        (cache_deactivate),
        .cache_invalidate_all    (cache_invalidate_all),
        .active_valid            (active_valid),
        .active_target           (active_target),
        .active_tag              (active_tag),
        .active_lun              (active_lun),
        .active_read             (active_read),
        .active_pointer          (active_pointer),
        .active_remaining        (active_remaining),
        .active_errors           (active_errors),

        .queue_a_en              (queue_a_en),
        .queue_b_en              (queue_b_en),
        .queue_ab_write          (queue_ab_write),
        .queue_ab_addr           (queue_ab_addr),
        .queue_ab_wdata          (queue_ab_wdata),
        .queue_a_rdata           (queue_a_rdata),
        .queue_b_rdata           (queue_b_rdata),
        .queue_c_en              (queue_c_en),
        .queue_c_write           (queue_c_write),
        .queue_c_addr            (queue_c_addr),
        .queue_c_wdata           (queue_c_wdata),
        .queue_c_rdata           (queue_c_rdata),
        .nexus_en                (nexus_en),
        .nexus_write_en          (nexus_write_en),
        .nexus_addr              (nexus_addr),
        .nexus_mem_wdata         (nexus_mem_wdata),
        .nexus_mem_rdata         (nexus_mem_rdata),

        .nexus_req               (nexus_req),
        .nexus_write             (nexus_write),
        .nexus_index             (nexus_index),
        .nexus_wdata             (nexus_wdata),
        .nexus_ack               (nexus_ack),
        .nexus_rdata             (nexus_rdata),
        .tags_in_use             (tags_in_use),
        .nexus_busy              (nexus_busy)
    );

    sram_sp_256x64 u_queue_a (
        .clk   (clk),
        .en    (queue_a_en),
        .write (queue_ab_write),
        .addr  (queue_ab_addr),
        .wdata (queue_ab_wdata),
        .rdata (queue_a_rdata)
    );

    sram_sp_256x64 u_queue_b (
        .clk   (clk),
        .en    (queue_b_en),
        .write (queue_ab_write),
        .addr  (queue_ab_addr),
        .wdata (queue_ab_wdata),
        .rdata (queue_b_rdata)
    );

    sram_sp_256x64 u_queue_c (
        .clk   (clk),
        .en    (queue_c_en),
        .write (queue_c_write),
        .addr  (queue_c_addr),
        .wdata (queue_c_wdata),
        .rdata (queue_c_rdata)
    );

    sram_sp_256x32 u_nexus (
        .clk   (clk),
        .en    (nexus_en),
        .write (nexus_write_en),
        .addr  (nexus_addr),
        .wdata (nexus_mem_wdata),
        .rdata (nexus_mem_rdata)
    );

endmodule
