// Host write and read data streams of one channel.
//
// Write words enter a two-word skid buffer, whose ready comes from a flop, and
// only the words of the burst opened by the framer are taken. Released read
// bursts are queued, and for each we read its bus words from the inbound FIFO,
// capture them beside the macro and steer them into host order against the
// word before, with zeros past the IU's last byte or past a cut. A word is read
// only when its place on the way out is free, so the stream runs at one word
// per cycle and stops cleanly when the host does.

module host_data_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        quiesce,

    input  logic [31:0] host_wr_data,
    input  logic        host_wr_valid,
    output logic        host_wr_ready,
    output logic [31:0] host_rd_data,
    output logic        host_rd_valid,
    input  logic        host_rd_ready,

    // write side
    input  logic        burst_open,
    input  logic [14:0] burst_words,
    output logic        out_burst_idle,
    input  logic        out_full,
    output logic        out_write,
    output logic [31:0] out_write_data,

    // read side
    input  logic        in_release_valid,
    input  logic [1:0]  in_release_length,
    input  logic [1:0]  in_release_align,
    input  logic [14:0] in_release_words,
    output logic        in_hold,
    output logic        in_burst_started,
    input  logic [8:0]  in_available,
    input  logic        in_cut_reached,
    output logic        in_read,
    output logic        in_cut_clear,
    input  logic [31:0] in_read_data
);

    localparam int RELEASES = 4;
    localparam int SLOTS    = 4;

    // write skid buffer
    logic [31:0] skid_word [2];
    logic        skid_head;
    logic        skid_tail;
    logic [1:0]  skid_count;
    logic [1:0]  skid_count_next;
    logic [14:0] words_left;
    logic [14:0] words_left_next;
    logic        words_more;
    logic        words_after;
    logic        write_take;

    // release queue
    logic [14:0] release_words [RELEASES];
    logic [1:0]  release_align [RELEASES];
    logic [1:0]  release_tail_bytes [RELEASES];
    logic [1:0]  release_head;
    logic [1:0]  release_tail;
    logic [2:0]  release_count;

    // burst being read
    logic        start;
    logic [14:0] tokens_left;
    logic [14:0] body_left;
    logic        tokens_more;
    logic        body_more;
    logic        body_last;
    logic [1:0]  align;
    logic [1:0]  tail_bytes;
    logic        first;
    logic        cut;
    logic        spill;

    // token pipeline: read request, macro read, capture
    logic        issue;
    logic        from_fifo;
    logic        issued_valid;
    logic        issued_zero;
    logic        issued_first;
    logic        issued_last;
    logic [1:0]  issued_align;
    logic [1:0]  issued_tail;
    logic        returning_valid;
    logic        returning_zero;
    logic        returning_first;
    logic        returning_last;
    logic [1:0]  returning_align;
    logic [1:0]  returning_tail;
    logic        captured_valid;
    logic        captured_zero;
    logic        captured_first;
    logic        captured_last;
    logic [1:0]  captured_align;
    logic [1:0]  captured_tail;
    logic [31:0] captured_word;

    // steering
    logic [31:8] held;
    logic [31:0] bus_word;
    logic [31:8] previous;
    logic [31:0] host_word;
    logic [3:0]  lane_mask;

    // output queue and register
    logic [31:0] queue_word [SLOTS];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic [2:0]  slots;
    logic        load_output;
    logic        from_queue;
    logic        to_queue;

    // skid buffer
    assign write_take      = host_wr_valid & host_wr_ready;
    assign out_write       = (skid_count != 2'd0) & ~out_full;
    assign out_write_data  = skid_word[skid_head];
    assign skid_count_next = skid_count + {1'b0, write_take} - {1'b0, out_write};
    assign words_left_next = burst_open ? burst_words : words_left - {14'd0, write_take};

    // words still open after this cycle, with the wide compares off the pin path
    assign words_more  = words_left != 15'd0;
    assign words_after = burst_open ? (burst_words != 15'd0) : (write_take ? (words_left != 15'd1) : words_more);

    // The tail slot takes the data pins whenever ready is up, so valid only
    // moves the tail.
    always_ff @(posedge clk) begin
        if (host_wr_ready) begin
            skid_word[skid_tail] <= host_wr_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_head      <= 1'b0;
            skid_tail      <= 1'b0;
            skid_count     <= 2'd0;
            words_left     <= 15'd0;
            host_wr_ready  <= 1'b0;
            out_burst_idle <= 1'b1;
        end else begin
            skid_head      <= skid_head ^ out_write;
            skid_tail      <= skid_tail ^ write_take;
            skid_count     <= skid_count_next;
            words_left     <= words_left_next;
            host_wr_ready  <= ~quiesce & (skid_count_next != 2'd2) & words_after;
            out_burst_idle <= ~words_after;
        end
    end

    // release queue
    always_ff @(posedge clk) begin
        if (in_release_valid) begin
            release_words[release_tail]      <= in_release_words;
            release_align[release_tail]      <= in_release_align;
            release_tail_bytes[release_tail] <= in_release_length[1:0];
        end
    end

    assign start    = ~tokens_more & (release_count != 3'd0);
    // A burst has one host word more than bus words when the alignment pushes
    // the last byte into the next host word.
    assign spill = ({1'b0, release_tail_bytes[release_head] + 2'd3} + {1'b0, release_align[release_head]}) > 3'd3;

    // The queue manager counts each started burst against the queue, so it
    // never releases a fifth one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_head     <= 2'd0;
            release_tail     <= 2'd0;
            release_count    <= 3'd0;
            in_hold          <= 1'b0;
            in_burst_started <= 1'b0;
        end else begin
            release_head     <= release_head + {1'b0, start};
            release_tail     <= release_tail + {1'b0, in_release_valid};
            release_count    <= release_count + {2'd0, in_release_valid} - {2'd0, start};
            in_hold          <= (release_count + {2'd0, in_release_valid} - {2'd0, start}) > 3'd1;
            in_burst_started <= start;
        end
    end

    // token issue: a FIFO word, or a zero past the body or past a cut
    assign from_fifo    = body_more & ~cut & ~in_cut_reached;
    assign issue        = tokens_more & (slots < 3'(SLOTS))
                        & (~from_fifo | (in_available != 9'd0)) & ~quiesce;
    assign in_read      = issue & from_fifo;
    assign in_cut_clear = issue & body_more & ~cut & in_cut_reached;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tokens_left <= 15'd0;
            body_left   <= 15'd0;
            tokens_more <= 1'b0;
            body_more   <= 1'b0;
            body_last   <= 1'b0;
            align       <= 2'd0;
            tail_bytes  <= 2'd0;
            first       <= 1'b0;
            cut         <= 1'b0;
        end else if (start) begin
            tokens_left <= release_words[release_head];
            body_left   <= release_words[release_head] - {14'd0, spill};
            tokens_more <= release_words[release_head] != 15'd0;
            body_more   <= release_words[release_head] != {14'd0, spill};
            body_last   <= release_words[release_head] == {14'd0, spill} + 15'd1;
            align       <= release_align[release_head];
            tail_bytes  <= release_tail_bytes[release_head];
            first       <= 1'b1;
            cut         <= 1'b0;
        end else if (issue) begin
            tokens_left <= tokens_left - 15'd1;
            tokens_more <= tokens_left != 15'd1;
            first       <= 1'b0;
            if (body_more) begin
                body_left <= body_left - 15'd1;
                body_more <= ~body_last;
                body_last <= body_left == 15'd2;
            end
            if (in_cut_clear) begin
                cut <= 1'b1;
            end
        end
    end

    // token pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid    <= 1'b0;
            returning_valid <= 1'b0;
            captured_valid  <= 1'b0;
        end else begin
            issued_valid    <= issue;
            returning_valid <= issued_valid;
            captured_valid  <= returning_valid;
        end
    end

    always_ff @(posedge clk) begin
        issued_zero     <= ~from_fifo;
        issued_first    <= first;
        issued_last     <= body_last;
        issued_align    <= align;
        issued_tail     <= tail_bytes;
        returning_zero  <= issued_zero;
        returning_first <= issued_first;
        returning_last  <= issued_last;
        returning_align <= issued_align;
        returning_tail  <= issued_tail;
        captured_zero   <= returning_zero;
        captured_first  <= returning_first;
        captured_last   <= returning_last;
        captured_align  <= returning_align;
        captured_tail   <= returning_tail;
    end

    // capture row beside the macro, loaded every cycle to keep the read path short
    always_ff @(posedge clk) begin
        captured_word <= in_read_data;
    end

    // pad bytes of the last bus word
    always_comb begin
        lane_mask = 4'b1111;
        if (captured_last) begin
            case (captured_tail)
                2'd1:    lane_mask = 4'b0001;
                2'd2:    lane_mask = 4'b0011;
                2'd3:    lane_mask = 4'b0111;
                default: lane_mask = 4'b1111;
            endcase
        end
        if (captured_zero) begin
            lane_mask = 4'b0000;
        end
    end

    assign bus_word = captured_word & {{8{lane_mask[3]}}, {8{lane_mask[2]}}, {8{lane_mask[1]}}, {8{lane_mask[0]}}};
    assign previous = captured_first ? 24'h00_0000 : held;

    // host lane t takes bus byte t - align, over two words
    always_comb begin
        case (captured_align)
            2'd0:    host_word = bus_word;
            2'd1:    host_word = {bus_word[23:0], previous[31:24]};
            2'd2:    host_word = {bus_word[15:0], previous[31:16]};
            default: host_word = {bus_word[7:0], previous[31:8]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (captured_valid) begin
            held <= bus_word[31:8];
        end
    end

    // output register, fed from the queue or straight from steering
    assign load_output = ~host_rd_valid | host_rd_ready;
    assign from_queue  = load_output & (queue_count != 3'd0);
    assign to_queue    = captured_valid & ~(load_output & (queue_count == 3'd0));

    // Every steered word is written at the tail, and the tail moves on only if
    // the word did not go straight out, which keeps the host's ready off the
    // enables of the queue.
    always_ff @(posedge clk) begin
        if (captured_valid) begin
            queue_word[queue_tail] <= host_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rd_data <= 32'd0;
        end else if (load_output & ((queue_count != 3'd0) | captured_valid)) begin
            host_rd_data <= (queue_count != 3'd0) ? queue_word[queue_head] : host_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head    <= 2'd0;
            queue_tail    <= 2'd0;
            queue_count   <= 3'd0;
            slots         <= 3'd0;
            host_rd_valid <= 1'b0;
        end else begin
            queue_head    <= queue_head + {1'b0, from_queue};
            queue_tail    <= queue_tail + {1'b0, to_queue};
            queue_count   <= queue_count + {2'd0, to_queue} - {2'd0, from_queue};
            slots         <= slots + {2'd0, issue} - {2'd0, from_queue}
                           - {2'd0, captured_valid & ~to_queue};
            if (quiesce) begin
                host_rd_valid <= 1'b0;
            end else if (load_output) begin
                host_rd_valid <= (queue_count != 3'd0) | captured_valid;
            end
        end
    end

endmodule
