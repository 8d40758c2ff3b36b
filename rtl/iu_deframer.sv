// Inbound IU deframer of one channel.
//
// Words received in DATA IN are registered once, then checked against the
// running CRC and parsed as an L_Q, a status IU or a read data IU. The words
// of a data IU go into the inbound FIFO as they come, still in wire order,
// before the control has answered the L_Q, so they are held back from the read
// side until the answer, and removed if it is 0. An IU whose words end early
// leaves a cut in the FIFO, and the host data port sends zero words for the
// rest of its burst.

module iu_deframer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic [31:0] rx_word,
    input  logic        rx_parity_error,
    input  logic        rx_strobe,
    input  logic        phase_in,

    input  logic        lq_reply_valid,
    input  logic        lq_reply_accept,

    output logic        lq_valid,
    output logic [7:0]  lq_type,
    output logic [7:0]  lq_tag,
    output logic [3:0]  lq_lun,
    output logic [23:0] lq_length,
    output logic        lq_crc_ok,
    output logic        status_valid,
    output logic [7:0]  status_code,
    output logic        status_ok,
    output logic        data_in_done,
    output logic        data_in_crc_error,
    output logic        data_in_parity_error,
    output logic        parity_error_event,
    output logic        crc_error_event,

    output logic        in_write,
    output logic [31:0] in_write_data,
    output logic        in_commit_all,
    output logic        in_commit_mark,
    output logic        in_set_mark,
    output logic        in_rollback,
    output logic        in_cut_now,
    output logic        in_cut_mark
);

    typedef enum logic [1:0] {
        EXPECT_LQ,
        EXPECT_STATUS,
        EXPECT_DATA
    } parse_t;

    // Answer state of the data IU being received: written before the answer,
    // kept, dropped, or held back after its words were lost to a rollback.
    typedef enum logic [1:0] {
        WAIT,
        KEEP,
        DROP,
        HOLD
    } mode_t;

    logic [31:0] word;
    logic        word_valid;
    logic        word_bad;

    parse_t      parse;
    parse_t      parse_next;
    mode_t       mode;
    mode_t       mode_now;
    mode_t       mode_next;
    logic [2:0]  index;
    logic [14:0] body_left;
    logic        body_more;
    logic        written;
    logic [31:0] crc_state;
    logic        crc_first;
    logic        iu_parity;

    // data IU ended before its answer
    logic        old_wait;
    logic        old_cut;
    logic        old_crc_error;
    logic        old_parity_error;

    logic [31:0] crc_next;
    logic        crc_match;
    logic        parity_seen;
    logic        reply_old;
    logic        reply_cur;
    logic        abandon;
    logic        data_word;
    logic        body_word;
    logic        iu_end;
    logic        end_crc_error;
    logic        lq_good;
    logic        last_word;
    logic [14:0] body_words;

    logic        done_now;
    logic        done_crc_error;
    logic        done_parity_error;
    logic        old_start;
    logic        old_start_cut;

    // received word
    always_ff @(posedge clk) begin
        word     <= rx_word;
        word_bad <= rx_parity_error;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= rx_strobe;
        end
    end

    // CRC check
    crc32_step u_crc (
        .crc_in  (crc_first ? 32'hFFFF_FFFF : crc_state),
        .data    (word),
        .crc_out (crc_next)
    );

    assign crc_match   = word == ~crc_state;
    assign parity_seen = iu_parity | word_bad;

    // answers, in the order of the L_Qs
    assign reply_old = lq_reply_valid & old_wait;
    assign reply_cur = lq_reply_valid & ~old_wait & ~lq_valid & (parse == EXPECT_DATA)
                     & ((mode == WAIT) | (mode == HOLD));

    always_comb begin
        mode_now = mode;
        if (reply_old & ~lq_reply_accept & (parse == EXPECT_DATA) & (mode == WAIT) & written) begin
            mode_now = HOLD;
        end
        if (reply_cur) begin
            mode_now = (lq_reply_accept & (mode == WAIT)) ? KEEP : DROP;
        end
    end

    // word kinds
    assign abandon   = flush | (~word_valid & ~phase_in);
    assign data_word = word_valid & ~flush & (parse == EXPECT_DATA);
    assign body_word = data_word & body_more;
    assign iu_end    = (data_word & ~body_more) | ((parse == EXPECT_DATA) & abandon & ~body_more);

    // A data IU that stops before its CRC word is ended as one with a CRC error.
    assign end_crc_error = ~data_word | ~crc_match;

    assign lq_good  = crc_match & ~parity_seen;
    assign body_words = {1'b0, lq_length[15:2]} + {14'd0, lq_length[1:0] != 2'd0};

    // FIFO writes and pointer moves
    assign in_write      = body_word & ((mode_now == WAIT) | (mode_now == KEEP));
    assign in_write_data = word;
    assign in_commit_all = (reply_cur & lq_reply_accept & (mode == WAIT)) | (body_word & (mode_now == KEEP));
    assign in_commit_mark = reply_old & lq_reply_accept;
    assign in_rollback   = (reply_old & ~lq_reply_accept) | (reply_cur & ~lq_reply_accept & (mode == WAIT));
    assign in_cut_mark   = reply_old & lq_reply_accept & old_cut;

    // ends of the current data IU
    always_comb begin
        done_now          = 1'b0;
        done_crc_error    = end_crc_error;
        done_parity_error = parity_seen;
        old_start         = 1'b0;
        old_start_cut     = 1'b0;
        in_cut_now        = 1'b0;
        in_set_mark       = 1'b0;
        if (reply_old & lq_reply_accept & ~old_cut) begin
            done_now          = 1'b1;
            done_crc_error    = old_crc_error;
            done_parity_error = old_parity_error;
        end
        if (reply_cur & lq_reply_accept & (mode == HOLD)) begin
            in_cut_now = 1'b1;
        end
        if (iu_end) begin
            case (mode_now)
                KEEP: done_now = 1'b1;
                WAIT: old_start = 1'b1;
                HOLD: begin
                    old_start     = 1'b1;
                    old_start_cut = 1'b1;
                end
                default: ;
            endcase
        end else if ((parse == EXPECT_DATA) & abandon) begin
            case (mode_now)
                KEEP: in_cut_now = 1'b1;
                WAIT, HOLD: begin
                    old_start     = 1'b1;
                    old_start_cut = 1'b1;
                end
                default: ;
            endcase
        end
        in_set_mark = old_start;
    end

    // parse state
    assign last_word = ((parse == EXPECT_LQ) & (index == 3'd4))
                     | ((parse == EXPECT_STATUS) & (index == 3'd2))
                     | ((parse == EXPECT_DATA) & ~body_more);

    always_comb begin
        parse_next = parse;
        mode_next  = mode_now;
        if (flush) begin
            parse_next = EXPECT_LQ;
        end else if (word_valid) begin
            if (last_word) begin
                parse_next = EXPECT_LQ;
            end
            if ((parse == EXPECT_LQ) & (index == 3'd4) & lq_good & (lq_type == 8'h02)) begin
                parse_next = EXPECT_DATA;
                mode_next  = WAIT;
            end
            if ((parse == EXPECT_LQ) & (index == 3'd4) & lq_good & (lq_type == 8'h03)) begin
                parse_next = EXPECT_STATUS;
            end
        end else if (~phase_in) begin
            parse_next = EXPECT_LQ;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parse     <= EXPECT_LQ;
            mode      <= DROP;
            index     <= 3'd0;
            body_left <= 15'd0;
            body_more <= 1'b0;
            written   <= 1'b0;
            crc_first <= 1'b1;
            iu_parity <= 1'b0;
        end else begin
            parse <= parse_next;
            mode  <= mode_next;
            if (abandon | (word_valid & last_word)) begin
                index     <= 3'd0;
                crc_first <= 1'b1;
                iu_parity <= 1'b0;
            end else if (word_valid) begin
                index     <= index + 3'd1;
                crc_first <= 1'b0;
                iu_parity <= parity_seen;
            end
            if (parse_next == EXPECT_DATA & parse != EXPECT_DATA) begin
                body_left <= body_words;
                body_more <= body_words != 15'd0;
                written   <= 1'b0;
            end else if (body_word) begin
                body_left <= body_left - 15'd1;
                body_more <= body_left != 15'd1;
                written   <= written | in_write;
            end
        end
    end

    // running CRC
    always_ff @(posedge clk) begin
        if (word_valid) begin
            crc_state <= crc_next;
        end
    end

    // ended data IU waiting for its answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_wait         <= 1'b0;
            old_cut          <= 1'b0;
            old_crc_error    <= 1'b0;
            old_parity_error <= 1'b0;
        end else if (old_start) begin
            old_wait         <= 1'b1;
            old_cut          <= old_start_cut;
            old_crc_error    <= end_crc_error;
            old_parity_error <= parity_seen;
        end else if (reply_old) begin
            old_wait         <= 1'b0;
        end
    end

    // L_Q fields
    always_ff @(posedge clk) begin
        if (word_valid & (parse == EXPECT_LQ)) begin
            case (index)
                3'd0: begin
                    lq_type <= word[7:0];
                    lq_tag  <= word[31:24];
                end
                3'd1: lq_lun <= word[11:8];
                3'd3: lq_length <= {word[15:8], word[23:16], word[31:24]};
                default: ;
            endcase
        end
        if (word_valid & (parse == EXPECT_STATUS) & (index == 3'd0)) begin
            status_code <= word[31:24];
        end
    end

    // pulses to the control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lq_valid             <= 1'b0;
            lq_crc_ok            <= 1'b0;
            status_valid         <= 1'b0;
            status_ok            <= 1'b0;
            data_in_done         <= 1'b0;
            data_in_crc_error    <= 1'b0;
            data_in_parity_error <= 1'b0;
            parity_error_event   <= 1'b0;
            crc_error_event      <= 1'b0;
        end else begin
            lq_valid           <= word_valid & ~flush & (parse == EXPECT_LQ) & (index == 3'd4);
            status_valid       <= word_valid & ~flush & (parse == EXPECT_STATUS) & (index == 3'd2);
            data_in_done       <= done_now;
            parity_error_event <= word_valid & word_bad;
            crc_error_event    <= data_word & ~body_more & ~crc_match;
            if (word_valid & (parse == EXPECT_LQ) & (index == 3'd4)) begin
                lq_crc_ok <= lq_good;
            end
            if (word_valid & (parse == EXPECT_STATUS) & (index == 3'd2)) begin
                status_ok <= lq_good;
            end
            if (done_now) begin
                data_in_crc_error    <= done_crc_error;
                data_in_parity_error <= done_parity_error;
            end
        end
    end

endmodule
