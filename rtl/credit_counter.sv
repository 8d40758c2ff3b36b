// REQ/ACK credit loop of one channel.
//
// The REQ count arrives registered at the port, and in the next cycle each
// outstanding REQ is granted an ACK if its data is there: a framed word not yet
// promised in DATA OUT, or room in the inbound FIFO and free L_Q places in
// DATA IN. The grant is registered, becomes the ACK count at the port
// in the cycle after, and also takes the head of the ready buffer into the
// transmit register. Both space thresholds are computed a cycle ahead, so the
// grant needs one subtract and one compare. The ACK that leaves no REQ
// outstanding at the end of an IU also waits until the FIFO and the L_Q places
// have room for the largest offset in use, since the target that connects
// next may send its whole offset before its first ACK.

module credit_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       quiesce,
    input  logic       flush,
    input  logic       bus_reset,

    input  logic [7:0] req_count,
    input  logic [7:0] ack_count,
    input  logic [2:0] phase,
    input  logic       bus_free,
    input  logic       connected,
    input  logic [7:0] offset,
    input  logic       nexus_req,
    input  logic       nexus_write,
    input  logic [3:0] nexus_lun,
    input  logic [7:0] nexus_offset,

    input  logic [8:0] in_used,
    input  logic       in_hold,
    input  logic       out_push,
    input  logic [5:0] lq_places,
    input  logic       out_push_end,
    input  logic       store_usable,
    input  logic       iu_boundary,
    input  logic       end_next,
    input  logic       end_second,

    output logic       ack_step,
    output logic       out_grant,
    output logic       out_pop,
    output logic       rx_strobe,
    output logic       protocol_error
);

    logic [7:0]        offset_q;
    logic [7:0]        req_last;
    logic [7:0]        ack_issued;
    logic [7:0]        ack_next;
    logic [7:0]        ack_seen;
    logic              arrival_q;
    logic signed [9:0] threshold;
    logic signed [9:0] lq_threshold;
    logic [3:0]        out_words;
    logic [7:0]        out_ends;
    logic              out_ready;
    logic              error_q;
    logic              error_seen;
    logic [4:0]        connect_time;
    logic              reserve;
    logic [7:0]        offset_max;
    logic [5:0]        lq_places_q;

    logic              phase_in;
    logic              phase_out;
    logic              arrival;
    logic              requested;
    logic [7:0]        outstanding;
    logic [7:0]        outstanding_less;
    logic              space_in;
    logic              enable;
    logic              grant_in;
    logic              grant_out;
    logic [4:0]        out_words_plus;
    logic signed [9:0] threshold_next;
    logic signed [9:0] lq_threshold_next;
    logic [7:0]        lead;
    logic              overrun;
    logic              wrong_phase;
    logic              offset_loaded;
    logic              reserve_next;
    logic              offset_write;
    logic [7:0]        offset_seen;
    logic [8:0]        lq_places_room;
    logic              last;
    logic              in_end;
    logic              hold_last;
    logic [3:0]        end_slot;
    logic [7:0]        out_ends_kept;

    assign phase_in  = (phase == 3'b001) & ~bus_free;
    assign phase_out = (phase == 3'b000) & ~bus_free;

    // new REQ at the port
    // After a core reset the target may still hold its REQ count, so only a
    // connection that the sequencer knows of carries words.
    assign arrival   = (req_count != req_last) & phase_in & connected;
    assign rx_strobe = arrival;

    // outstanding REQs, and one less for a word still in flight
    assign requested        = req_count != ack_issued;
    assign outstanding      = req_count - ack_issued;
    assign outstanding_less = req_count + ~ack_issued;

    function automatic logic above(input logic [7:0] value, input logic signed [9:0] limit);
        above = limit[9] | (~limit[8] & (value > limit[7:0]));
    endfunction

    // space checks
    assign space_in = (arrival ? above(outstanding_less, threshold) : above(outstanding, threshold))
                    & above(outstanding, lq_threshold);

    // largest offset in use
    // Only a target selected since the last bus reset holds tasks, but the
    // host may raise its offset in LUN 0's nexus entry for its next connection.
    assign offset_write = nexus_req & nexus_write & (nexus_lun == 4'd0);
    assign offset_seen  = (offset_write & (nexus_offset > offset_q)) ? nexus_offset : offset_q;

    // room for the next connection
    // Its target may send a whole offset before its first ACK, which is an L_Q
    // that takes no FIFO room and up to offset - 5 data words, or at most
    // (offset - 5) / 7 + 1 L_Qs. The free places are registered once more to
    // keep this off the threshold's path, so the 16 leaves two places for
    // L_Qs that they do not count yet.
    assign lq_places_room = {lq_places_q, 3'd0} - {3'd0, lq_places_q};
    assign reserve_next   = (({1'b0, in_used} + {9'd0, arrival} + {9'd0, arrival_q} + {2'd0, offset_max}) < 10'd261)
                          & (~store_usable | (lq_places_room >= {1'b0, offset_max} + 9'd16));

    // The ACK after which the target may change phase or go bus free waits
    // for that room. It is the ACK of a word that ends an IU while no other
    // REQ is outstanding, so its REQ is the newest. The deframer parses a word
    // two cycles after the port, so it tells whether the word it parses next,
    // or the one after, ends an IU, or whether the last one parsed did. In
    // DATA OUT the framed words carry their IU ends.
    always_comb begin
        case ({arrival, arrival_q})
            2'b11:   in_end = end_second;
            2'b10,
            2'b01:   in_end = end_next;
            default: in_end = iu_boundary;
        endcase
    end

    assign last      = req_count == ack_next;
    assign hold_last = last & ~reserve & (phase_out ? out_ends[0] : in_end);

    assign enable    = ~quiesce & ~flush & (offset_q != 8'd0) & requested & ~hold_last;
    assign grant_in  = enable & phase_in & ~in_hold & space_in;
    assign grant_out = enable & phase_out & out_ready;
    assign out_grant = grant_out;

    // The threshold is offset + words between port and FIFO - free space. It is
    // one cycle old when used, so it counts the words of the last two REQs as
    // in flight, and the compare above allows for the REQ of this cycle.
    assign threshold_next = $signed({2'b00, offset_q}) + $signed({1'b0, in_used})
                          + $signed({9'd0, arrival}) + $signed({9'd0, arrival_q}) - 10'sd256;

    // An L_Q and the IU after it take at least 7 words, so after this ACK the
    // target can complete at most W / 7 + 1 more L_Qs. W is the offset less the
    // outstanding REQs plus one, and 4 words more for those already received
    // that the free places, a cycle old here, may not count yet. They fit into
    // the places (the control's queue and the deframer's store, at most 63
    // counted) while the outstanding count exceeds offset + 5 - 7 * places.
    assign lq_threshold_next = $signed({2'b00, offset_q}) + 10'sd5
                             - $signed({1'b0, lq_places, 3'd0}) + $signed({4'd0, lq_places});

    // framed words not yet promised, and which of them end an IU
    assign out_words_plus = {1'b0, out_words} + {4'd0, out_push};
    assign end_slot       = out_words - {3'd0, grant_out};
    assign out_ends_kept  = grant_out ? {1'b0, out_ends[7:1]} : out_ends;

    // offset overrun against the ACK count seen with this REQ count
    // The offset reads 0 until the queue manager has loaded it, which after a
    // reselection can wait behind a register access to the nexus table. So an
    // offset of 0 is taken as the target's own only once the connection is 31
    // cycles old, more than that load can take.
    assign offset_loaded = (offset_q != 8'd0) | (connect_time == 5'd31);
    assign lead          = req_count - ack_seen;
    assign overrun       = offset_loaded & (lead > offset_q) & ~bus_free;
    assign wrong_phase = connected & ~bus_free & (phase[2:1] != 2'b00);

    // loop state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q   <= 8'd0;
            req_last   <= 8'd0;
            ack_issued <= 8'd0;
            ack_next   <= 8'd1;
            ack_seen   <= 8'd0;
            arrival_q  <= 1'b0;
            threshold  <= 10'sd0;
            lq_threshold <= 10'sd0;
            ack_step   <= 1'b0;
            out_pop    <= 1'b0;
            connect_time <= 5'd0;
            reserve    <= 1'b0;
            offset_max <= 8'd0;
            lq_places_q <= 6'd0;
        end else begin
            offset_q   <= offset;
            req_last   <= req_count;
            ack_seen   <= ack_count;
            arrival_q  <= arrival;
            threshold  <= threshold_next;
            lq_threshold <= lq_threshold_next;
            reserve    <= reserve_next;
            lq_places_q <= lq_places;
            if (bus_reset) begin
                offset_max <= 8'd0;
            end else if (offset_seen > offset_max) begin
                offset_max <= offset_seen;
            end
            if (~connected | bus_free) begin
                connect_time <= 5'd0;
            end else if (connect_time != 5'd31) begin
                connect_time <= connect_time + 5'd1;
            end
            ack_step   <= grant_in | grant_out;
            out_pop    <= grant_out;
            if (bus_free) begin
                ack_issued <= 8'd0;
                ack_next   <= 8'd1;
            end else if (grant_in | grant_out) begin
                ack_issued <= ack_next;
                ack_next   <= ack_next + 8'd1;
            end
        end
    end

    // ready words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_words <= 4'd0;
            out_ready <= 1'b0;
            out_ends  <= 8'd0;
        end else if (flush) begin
            out_words <= 4'd0;
            out_ready <= 1'b0;
            out_ends  <= 8'd0;
        end else begin
            out_words <= out_words_plus[3:0] - {3'd0, grant_out};
            out_ready <= grant_out ? (out_words_plus > 5'd1) : (out_words_plus != 5'd0);
            out_ends  <= out_ends_kept | ({7'd0, out_push & out_push_end} << end_slot[2:0]);
        end
    end

    // protocol errors, one pulse per connection
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q        <= 1'b0;
            error_seen     <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            error_q        <= overrun | wrong_phase;
            protocol_error <= error_q & ~error_seen & ~bus_free;
            if (bus_free) begin
                error_seen <= 1'b0;
            end else if (error_q) begin
                error_seen <= 1'b1;
            end
        end
    end

endmodule
