// Inbound IU deframer of one channel.
//
// Words received in DATA IN are registered once, then checked against the
// running CRC and parsed as an L_Q, a status IU or a read data IU. The words
// of a data IU go into the inbound FIFO as they come, still in wire order,
// before the control has answered the L_Q, so they are held back from the read
// side until the answer, and removed if it is 0. Data IUs that end before
// their answer wait in a queue of WAIT_DEPTH entries, which covers every L_Q
// the control can hold. An IU whose words end early leaves a cut in the FIFO,
// and the host data port sends zero words for the rest of its burst. L_Qs that
// find the control's queue nearly full are kept as records in the outbound
// FIFO, which DATA IN leaves idle, and are replayed to the control in order.
// A data L_Q may be a write's, whose IU comes in DATA OUT, so the IU expected
// after it ends when the control refuses it before its first word.

module iu_deframer #(
    parameter int WAIT_DEPTH = 9
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic [31:0] rx_word,
    input  logic        rx_parity_error,
    input  logic        rx_strobe,
    input  logic        phase_in,

    input  logic        lq_reply_valid,
    input  logic        lq_reply_accept,
    input  logic        lq_reply_clear,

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
    output logic        protocol_error,

    output logic        in_write,
    output logic [31:0] in_write_data,
    output logic        in_commit_all,
    output logic        in_commit_mark,
    output logic        in_set_mark,
    output logic        in_pop_mark,
    output logic [3:0]  in_mark_count,
    output logic        in_rollback,
    output logic        in_cut_now,
    output logic        in_cut_mark,
    output logic [8:0]  in_mark_value,

    input  logic [3:0]  lq_room,
    input  logic [3:0]  connected_target,
    output logic [3:0]  lq_target,
    input  logic [8:0]  in_write_end,
    input  logic        bus_reset,
    input  logic        store_free,
    input  logic [8:0]  store_level,
    output logic [5:0]  lq_places,
    output logic        store_usable,
    output logic        iu_boundary,
    output logic        end_next,
    output logic        end_second,
    output logic        store_busy,
    output logic        store_blocked,
    output logic        store_write,
    output logic [31:0] store_write_data,
    output logic        store_read,
    input  logic [31:0] store_read_data,
    output logic        store_clear
);

    typedef enum logic [1:0] {
        EXPECT_LQ,
        EXPECT_STATUS,
        EXPECT_DATA
    } parse_t;

    // kinds of stored L_Q records
    localparam logic [1:0] RECORD_DATA      = 2'd0;
    localparam logic [1:0] RECORD_STATUS    = 2'd1;
    localparam logic [1:0] RECORD_BAD       = 2'd2;
    localparam logic [1:0] RECORD_NO_STATUS = 2'd3;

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

    // answer, registered on arrival
    logic        reply_valid;
    logic        reply_accept;
    logic        reply_clear;

    // data IUs ended before their answer, oldest in entry 0
    logic [3:0]            wait_count;
    logic [3:0]            wait_count_kept;
    logic [WAIT_DEPTH-1:0] wait_written;
    logic [WAIT_DEPTH-1:0] wait_cut;
    logic [WAIT_DEPTH-1:0] wait_crc_error;
    logic [WAIT_DEPTH-1:0] wait_crc_word;
    logic [WAIT_DEPTH-1:0] wait_parity_error;
    logic                  head_wait;
    logic                  head_drop;
    logic                  clear_rollback;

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
    logic        crc_word_bad;
    logic        refused_empty;
    logic        refused_words;
    logic        reset_seen;
    logic        lq_good;
    logic        last_word;
    logic [14:0] body_words;

    logic        done_now;
    logic        done_crc_error;
    logic        done_parity_error;
    logic        wait_push;
    logic        wait_push_cut;

    // parsed fields, presented unless a stored L_Q is replayed
    logic [7:0]  parsed_type;
    logic [7:0]  parsed_tag;
    logic [23:0] parsed_length;
    logic        parsed_crc_ok;
    logic [7:0]  parsed_code;
    logic        parsed_ok;
    logic [3:0]  parsed_target;

    // L_Qs kept in the outbound FIFO
    logic        lq_end;
    logic        status_end;
    logic        to_store;
    logic        spill_data;
    logic        spill_status;
    logic [3:0]  spill_target;
    logic [6:0]  store_records;
    logic        second_pending;
    logic        record_first;
    logic        record_second;
    logic [31:0] record_word;
    logic        data_record_end;
    logic        status_record_end;
    logic [3:0]  queue_places;
    logic [7:0]  store_places;
    logic [8:0]  lq_places_all;

    // replay of the oldest record
    logic [2:0]  replay_step;
    logic        replay_start;
    logic        replay_present;
    logic        replay_valid;
    logic        replay_status;
    logic [31:0] replay_record;
    logic [1:0]  replay_kind;
    logic        replay_push;
    logic        open_present;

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

    // The answer is registered here, so that the pointer moves start from a
    // flop in the south band and not from the control's far end.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid  <= 1'b0;
            reply_accept <= 1'b0;
            reply_clear  <= 1'b0;
        end else begin
            reply_valid  <= lq_reply_valid;
            reply_accept <= lq_reply_accept;
            reply_clear  <= lq_reply_clear;
        end
    end

    // answers, in the order of the L_Qs
    // A refused IU with words is removed by moving the write pointer back to
    // the commit pointer, which also removes the words of every IU behind it.
    // A refused IU without words moves nothing, so the IUs behind it stay.
    assign head_wait = wait_count != 4'd0;
    assign reply_old = reply_valid & ~reply_clear & head_wait;
    assign reply_cur = reply_valid & ~reply_clear & ~head_wait & ~lq_valid & (parse == EXPECT_DATA)
                     & ((mode == WAIT) | (mode == HOLD)) & ~spill_data;
    assign head_drop = reply_old & ~reply_accept & wait_written[0];
    assign clear_rollback = reply_clear & ~((parse == EXPECT_DATA) & (mode == KEEP));

    always_comb begin
        mode_now = mode;
        if ((parse == EXPECT_DATA) & (mode == WAIT) & head_drop & (written | body_word)) begin
            mode_now = HOLD;
        end
        if ((parse == EXPECT_DATA) & ((mode == WAIT) | (mode == HOLD)) & reply_clear) begin
            mode_now = DROP;
        end
        if (reply_cur) begin
            mode_now = (reply_accept & (mode == WAIT)) ? KEEP : DROP;
        end
        // A rollback empties the store, so the rest of a stored IU is dropped.
        if ((parse == EXPECT_DATA) & spill_data & store_clear) begin
            mode_now = DROP;
        end
    end

    // word kinds
    assign abandon   = flush | (~word_valid & ~phase_in);
    assign data_word = word_valid & ~flush & (parse == EXPECT_DATA);
    assign body_word = data_word & body_more;
    assign iu_end    = (data_word & ~body_more) | ((parse == EXPECT_DATA) & abandon & ~body_more);

    // A data IU that stops before its CRC word is ended as one with a CRC error.
    // Only a CRC word that came and was wrong counts, once the IU is accepted.
    assign end_crc_error = ~data_word | ~crc_match;
    assign crc_word_bad  = data_word & ~body_more & ~crc_match;

    // A refusal before the first word of the IU, as for a write, ends the IU
    // expected, and the next word starts an L_Q. A refusal of an IU with words
    // is always a protocol error, because words that came after a write's L_Q
    // before its answer were taken as the IU's and are lost. The control's
    // answers still in flight at a bus reset raise none.
    assign refused_empty = reply_cur & ~reply_accept & (mode == WAIT) & ~written & ~data_word;
    assign refused_words = (reply_cur & ~reply_accept & ((mode == HOLD) | written | data_word)) | head_drop;

    assign lq_good  = crc_match & ~parity_seen;
    assign body_words = {1'b0, parsed_length[15:2]} + {14'd0, parsed_length[1:0] != 2'd0};

    // FIFO writes and pointer moves
    // Every rollback takes the current IU out of WAIT, so a word is never
    // written in the cycle of a rollback.
    assign in_write       = body_word & ((mode_now == WAIT) | (mode_now == KEEP));
    assign in_write_data  = word;
    assign in_commit_all  = (reply_cur & reply_accept & (mode == WAIT)) | (body_word & (mode_now == KEEP));
    assign in_commit_mark = reply_old & reply_accept;
    assign in_pop_mark    = reply_old;
    assign in_mark_count  = wait_count;
    assign in_rollback    = head_drop | (reply_cur & ~reply_accept & (mode == WAIT)) | clear_rollback;
    assign in_cut_mark    = reply_old & reply_accept & wait_cut[0];

    // ends of the current data IU
    always_comb begin
        done_now          = 1'b0;
        done_crc_error    = end_crc_error;
        done_parity_error = parity_seen;
        wait_push         = 1'b0;
        wait_push_cut     = 1'b0;
        in_cut_now        = 1'b0;
        in_set_mark       = 1'b0;
        if (reply_old & reply_accept & ~wait_cut[0]) begin
            done_now          = 1'b1;
            done_crc_error    = wait_crc_error[0];
            done_parity_error = wait_parity_error[0];
        end
        if (reply_cur & reply_accept & (mode == HOLD)) begin
            in_cut_now = 1'b1;
        end
        if (spill_data) begin
            // a stored IU ends into its record
        end else if (iu_end) begin
            case (mode_now)
                KEEP: done_now = 1'b1;
                WAIT: wait_push = 1'b1;
                HOLD: begin
                    wait_push     = 1'b1;
                    wait_push_cut = 1'b1;
                end
                default: ;
            endcase
        end else if ((parse == EXPECT_DATA) & abandon) begin
            case (mode_now)
                KEEP: in_cut_now = 1'b1;
                WAIT, HOLD: begin
                    wait_push     = 1'b1;
                    wait_push_cut = 1'b1;
                end
                default: ;
            endcase
        end
        if (replay_push) begin
            wait_push     = 1'b1;
            wait_push_cut = store_read_data[9];
        end
        in_set_mark = wait_push;
    end
    assign in_mark_value = replay_push ? store_read_data[8:0] : in_write_end;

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
            if ((parse == EXPECT_LQ) & (index == 3'd4) & lq_good & (parsed_type == 8'h02)) begin
                parse_next = EXPECT_DATA;
                mode_next  = WAIT;
            end
            if ((parse == EXPECT_LQ) & (index == 3'd4) & lq_good & (parsed_type == 8'h03)) begin
                parse_next = EXPECT_STATUS;
            end
        end else if (~phase_in | refused_empty) begin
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

    // ended data IUs waiting for their answers
    // The control holds at most 8 L_Qs and answers the one it has taken within
    // a few cycles, so no more than 9 data IUs can have ended unanswered.
    assign wait_count_kept = wait_count - {3'd0, reply_old};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 4'd0;
        end else if (reply_clear) begin
            wait_count <= 4'd0;
        end else begin
            wait_count <= wait_count_kept + {3'd0, wait_push};
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < WAIT_DEPTH; i++) begin
            if (reply_old && i < WAIT_DEPTH - 1) begin
                wait_written[i]      <= wait_written[i + 1] & ~head_drop;
                wait_cut[i]          <= wait_cut[i + 1] | (wait_written[i + 1] & head_drop);
                wait_crc_error[i]    <= wait_crc_error[i + 1];
                wait_crc_word[i]     <= wait_crc_word[i + 1];
                wait_parity_error[i] <= wait_parity_error[i + 1];
            end
            if (wait_push && wait_count_kept == 4'(i)) begin
                wait_written[i]      <= replay_push ? store_read_data[12] : (written | in_write) & (mode_now == WAIT);
                wait_cut[i]          <= replay_push ? store_read_data[9] : wait_push_cut;
                wait_crc_error[i]    <= replay_push ? store_read_data[10] : end_crc_error;
                wait_crc_word[i]     <= replay_push ? store_read_data[13] : crc_word_bad;
                wait_parity_error[i] <= replay_push ? store_read_data[11] : parity_seen;
            end
        end
    end

    // stored L_Qs
    // An L_Q goes to the store while the store holds any, or when the control's
    // queue has fewer than three free entries, since the room seen here is a
    // cycle or two old. A record is two words: the L_Q (type, target, tag,
    // length, or the status IU's code) and, for data, where its IU ended in the
    // inbound FIFO with its error flags. The store takes the outbound FIFO only
    // while no write burst holds it, and the control opens no write burst
    // while the store is busy.
    assign lq_end     = word_valid & ~flush & (parse == EXPECT_LQ) & (index == 3'd4);
    assign status_end = word_valid & ~flush & (parse == EXPECT_STATUS) & (index == 3'd2);
    assign store_busy = (store_records != 7'd0) | spill_data | spill_status | second_pending | (replay_step != 3'd0);
    assign to_store   = lq_end & (store_busy | ((lq_room < 4'd3) & store_free));
    assign store_clear = store_busy & (in_rollback | reply_clear | bus_reset);

    assign store_usable = (store_busy | store_free) & ~store_level[8];

    // Free L_Q places for the credit loop's limit: the queue's and the store's.
    // With the store in use an L_Q enters the queue only while three entries
    // are free, so the last two entries are no place for one. A status L_Q's
    // record is written only after its status IU, so it is counted apart until
    // then. While a write burst holds the outbound FIFO there is no store, and
    // the limit is off with the queue empty, as it was before the store: held,
    // it would keep the last ACKs of a connection for good, and the target
    // needs them before it can change to DATA OUT.
    always_comb begin
        queue_places = lq_room;
        store_places = 8'd0;
        if (store_usable) begin
            queue_places = (lq_room > 4'd2) ? lq_room - 4'd2 : 4'd0;
            store_places = {1'b0, ~store_level[7:1]} - {7'd0, spill_status};
        end else if (lq_room == 4'd8) begin
            store_places = 8'd63;
        end
    end
    assign lq_places_all = {5'd0, queue_places} + {1'b0, store_places};
    assign lq_places     = (lq_places_all > 9'd63) ? 6'd63 : lq_places_all[5:0];

    // IU ends for the credit loop's last ACK
    assign iu_boundary = (parse == EXPECT_LQ) & (index == 3'd0);
    assign end_next    = ((parse == EXPECT_STATUS) & (index == 3'd2)) | ((parse == EXPECT_DATA) & ~body_more);
    assign end_second  = ((parse == EXPECT_STATUS) & (index == 3'd1)) | ((parse == EXPECT_DATA) & (body_left == 15'd1));

    assign data_record_end   = spill_data & (iu_end | ((parse == EXPECT_DATA) & abandon));
    assign status_record_end = spill_status & (status_end | ((parse == EXPECT_STATUS) & abandon));

    always_comb begin
        record_first  = 1'b0;
        record_second = 1'b0;
        record_word   = {RECORD_BAD, connected_target, parsed_tag, 18'd0};
        if (to_store & lq_good & (parsed_type == 8'h02)) begin
            record_first = 1'b1;
            record_word  = {RECORD_DATA, connected_target, parsed_tag, parsed_length[23:16] != 8'd0, 1'b0,
                            parsed_length[15:0]};
        end else if (to_store & ~(lq_good & (parsed_type == 8'h03))) begin
            record_first = 1'b1;
        end else if (status_record_end) begin
            record_first = 1'b1;
            record_word  = {status_end ? RECORD_STATUS : RECORD_NO_STATUS, spill_target, parsed_tag, 9'd0,
                            lq_good, parsed_code};
        end else if (data_record_end) begin
            record_second = 1'b1;
            record_word   = {18'd0, crc_word_bad, written | in_write, parity_seen, end_crc_error, ~iu_end,
                             in_write_end};
        end else if (second_pending) begin
            record_second = 1'b1;
            record_word   = 32'd0;
        end
    end

    assign store_write      = (record_first | record_second) & ~store_clear;
    assign store_write_data = record_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_data     <= 1'b0;
            spill_status   <= 1'b0;
            second_pending <= 1'b0;
            store_records  <= 7'd0;
        end else if (store_clear) begin
            spill_data     <= 1'b0;
            spill_status   <= 1'b0;
            second_pending <= 1'b0;
            store_records  <= 7'd0;
        end else begin
            if (to_store & lq_good & (parsed_type == 8'h02)) begin
                spill_data <= 1'b1;
            end else if (data_record_end | open_present) begin
                spill_data <= 1'b0;
            end
            if (to_store & lq_good & (parsed_type == 8'h03)) begin
                spill_status <= 1'b1;
            end else if (status_record_end) begin
                spill_status <= 1'b0;
            end
            second_pending <= record_first & ~(to_store & lq_good & (parsed_type == 8'h02));
            store_records  <= store_records + {6'd0, record_second} - {6'd0, replay_start};
        end
    end

    always_ff @(posedge clk) begin
        if (to_store) begin
            spill_target <= connected_target;
        end
    end

    // replay
    // The two words come back three and four cycles after their reads. The L_Q
    // is presented with the second, and a data IU's wait entry and mark are
    // pushed in the same cycle, well ahead of the control's answer.
    assign replay_start   = (replay_step == 3'd0) & (store_records != 7'd0) & (lq_room > 4'd2)
                          & (wait_count < 4'd7) & ~store_clear;
    assign store_read     = replay_start | (replay_step == 3'd1) | open_present;
    assign replay_kind    = replay_record[31:30];
    assign store_blocked  = (store_records != 7'd0) & (replay_step == 3'd0) & (lq_room < 4'd3);
    assign replay_present = (replay_step == 3'd4) & ~store_clear;

    // A data IU longer than the inbound FIFO's room could never end while its L_Q
    // waits in the store, since its words stay uncommitted. So once every record
    // before it has gone, the L_Q leaves its open record: it is presented from
    // the parsed fields, which the IU in progress still holds, its first word is
    // read out of the store and dropped, and the IU goes on as one whose L_Q went
    // straight to the control.
    assign open_present = (replay_step == 3'd0) & (store_records == 7'd0) & ~second_pending & spill_data
                        & ~data_record_end & (lq_room > 4'd2) & (wait_count < 4'd7) & ~store_clear;
    assign replay_push    = replay_present & (replay_kind == RECORD_DATA);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_step <= 3'd0;
        end else if (store_clear) begin
            replay_step <= 3'd0;
        end else if (replay_start | (replay_step != 3'd0)) begin
            replay_step <= (replay_step == 3'd4) ? 3'd0 : replay_step + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (replay_step == 3'd3) begin
            replay_record <= store_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_valid  <= 1'b0;
            replay_status <= 1'b0;
        end else begin
            replay_valid  <= replay_present;
            replay_status <= replay_valid & (replay_kind == RECORD_STATUS) & ~store_clear;
        end
    end

    // fields to the control
    assign lq_type    = replay_valid ? ((replay_kind == RECORD_DATA) ? 8'h02 :
                                        (replay_kind == RECORD_BAD) ? 8'h00 : 8'h03) : parsed_type;
    assign lq_tag     = replay_valid ? replay_record[25:18] : parsed_tag;
    assign lq_length  = replay_valid ? {7'd0, replay_record[17], replay_record[15:0]} : parsed_length;
    assign lq_crc_ok  = replay_valid ? (replay_kind != RECORD_BAD) : parsed_crc_ok;
    assign lq_target  = replay_valid ? replay_record[29:26] : parsed_target;
    assign status_code = replay_status ? replay_record[7:0] : parsed_code;
    assign status_ok   = replay_status ? replay_record[8] : parsed_ok;

    // L_Q fields
    always_ff @(posedge clk) begin
        if (word_valid & (parse == EXPECT_LQ)) begin
            case (index)
                3'd0: begin
                    parsed_type <= word[7:0];
                    parsed_tag  <= word[31:24];
                end
                3'd1: lq_lun <= word[11:8];
                3'd3: parsed_length <= {word[15:8], word[23:16], word[31:24]};
                default: ;
            endcase
        end
        if (word_valid & (parse == EXPECT_STATUS) & (index == 3'd0)) begin
            parsed_code <= word[31:24];
        end
    end

    // pulses to the control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lq_valid             <= 1'b0;
            parsed_crc_ok        <= 1'b0;
            parsed_target        <= 4'd0;
            status_valid         <= 1'b0;
            parsed_ok            <= 1'b0;
            data_in_done         <= 1'b0;
            data_in_crc_error    <= 1'b0;
            data_in_parity_error <= 1'b0;
            parity_error_event   <= 1'b0;
            crc_error_event      <= 1'b0;
            protocol_error       <= 1'b0;
            reset_seen           <= 1'b0;
        end else begin
            lq_valid           <= (lq_end & ~to_store) | replay_present | open_present;
            status_valid       <= (status_end & ~spill_status) | (replay_valid & (replay_kind == RECORD_STATUS) & ~store_clear);
            data_in_done       <= done_now;
            parity_error_event <= word_valid & word_bad;
            crc_error_event    <= (crc_word_bad & (mode_now == KEEP))
                                | (reply_old & reply_accept & ~wait_cut[0] & wait_crc_word[0]);
            protocol_error     <= refused_words & ~reset_seen;
            if (flush & bus_reset) begin
                reset_seen <= 1'b1;
            end else if (reply_clear) begin
                reset_seen <= 1'b0;
            end
            if (word_valid & (parse == EXPECT_LQ) & (index == 3'd4)) begin
                parsed_crc_ok <= lq_good;
                parsed_target <= connected_target;
            end
            if (word_valid & (parse == EXPECT_STATUS) & (index == 3'd2)) begin
                parsed_ok <= lq_good;
            end
            if (done_now) begin
                data_in_crc_error    <= done_crc_error;
                data_in_parity_error <= done_parity_error;
            end
        end
    end

endmodule
