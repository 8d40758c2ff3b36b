// Outbound IU framer of one channel.
//
// A command request is taken into registers and framed as an L_Q IU and a
// command IU, twelve words. A data IU reads its burst from the outbound FIFO,
// captures each host word beside the macro, steers it into bus order against
// the word before, and pads and masks the last word. Every word then passes
// the CRC step and gets its parity on its way into the ready buffer, where a
// slot is reserved for it before the FIFO is read, so the buffer never
// overflows and runs one word per cycle. A flush discards what is framed and
// drains the rest of the burst, also for a data IU that is taken after it.

module iu_framer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         quiesce,
    input  logic         flush,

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
    output logic         burst_open,
    output logic [14:0]  burst_words,

    input  logic [8:0]   out_count,
    output logic         out_read,
    input  logic [31:0]  out_read_data,
    output logic [31:0]  out_read_word,

    input  logic         pop,
    output logic         push,
    output logic [31:0]  push_word,
    output logic [3:0]   push_parity,
    output logic         push_cmd_end,
    output logic         push_data_end
);

    typedef enum logic [1:0] {
        IDLE,
        COMMAND,
        DATA,
        DRAIN
    } state_t;

    state_t       state;
    state_t       state_next;

    // command fields
    logic [7:0]   cmd_tag;
    logic [3:0]   cmd_lun;
    logic [1:0]   cmd_attr;
    logic [7:0]   cmd_tmf;
    logic [19:0]  cmd_length;
    logic [127:0] cmd_cdb;
    logic [3:0]   cmd_index;

    // data IU
    logic [14:0]  reads_left;
    logic         reads_more;
    logic         extra_slot;
    logic [14:0]  host_left;
    logic         host_done;
    logic [14:0]  body_left;
    logic         body_more;
    logic         body_last;
    logic [1:0]   align;
    logic [1:0]   tail_bytes;
    logic [31:0]  held;
    logic         held_valid;
    logic         iu_first;

    // FIFO read pipeline
    logic         fetch_issued;
    logic         fetch_returning;
    logic         host_valid;
    logic [31:0]  host_word;

    // ready buffer slots
    logic [3:0]   reserved;
    logic         slot_free;
    logic         reserve;

    // token into the CRC stage
    logic         token_valid;
    logic [31:0]  token_word;
    logic         token_crc;
    logic         token_first;
    logic         token_cmd_end;
    logic         token_data_end;
    logic [31:0]  crc_state;
    logic [31:0]  crc_next;

    logic         take_cmd;
    logic         take_data;
    logic         stale_iu;
    logic         take_stale;
    logic         read_fifo;
    logic         emit_cmd;
    logic         emit_body;
    logic         emit_crc;
    logic [31:0]  cmd_word;
    logic [31:0]  bus_word;
    logic [23:0]  steer_new;
    logic [31:0]  steered;
    logic [3:0]   lane_mask;
    logic [14:0]  body_words;

    assign take_cmd  = frame_cmd_valid & frame_cmd_ready;
    assign take_data = out_iu_valid & out_iu_ready;

    // A bus reset flushes while the control still offers the data IU, since it
    // drops out_iu_valid only a cycle or two later. An IU offered since the
    // flush belongs to the connection that ended, so its burst is drained.
    assign take_stale = take_data & (flush | stale_iu);

    assign burst_open  = take_data;
    assign burst_words = out_iu_words;

    assign slot_free = ~reserved[3];

    // slot reservation and FIFO reads
    assign read_fifo = ((state == DATA) & ~extra_slot & slot_free & reads_more & (out_count != 9'd0))
                     | ((state == DRAIN) & reads_more & (out_count != 9'd0));
    assign out_read  = read_fifo;

    assign emit_cmd  = (state == COMMAND) & slot_free;
    assign reserve   = emit_cmd | ((state == DATA) & slot_free & (extra_slot | read_fifo));

    // command words
    always_comb begin
        case (cmd_index)
            4'd0:    cmd_word = {cmd_tag, 16'h0000, 8'h01};
            4'd1:    cmd_word = {16'h0000, 4'h0, cmd_lun, 8'h00};
            4'd3:    cmd_word = 32'h1800_0000;
            4'd5:    cmd_word = {cmd_tmf, 6'd0, cmd_attr, 16'h0000};
            4'd6:    cmd_word = {cmd_length[7:0], cmd_length[15:8], 4'h0, cmd_length[19:16], 8'h00};
            4'd7:    cmd_word = cmd_cdb[31:0];
            4'd8:    cmd_word = cmd_cdb[63:32];
            4'd9:    cmd_word = cmd_cdb[95:64];
            4'd10:   cmd_word = cmd_cdb[127:96];
            default: cmd_word = 32'h0000_0000;
        endcase
    end

    // byte steering: bus lane t takes host byte t + align, over two words
    assign steer_new = host_valid ? host_word[23:0] : 24'h00_0000;

    always_comb begin
        case (align)
            2'd0:    steered = held;
            2'd1:    steered = {steer_new[7:0], held[31:8]};
            2'd2:    steered = {steer_new[15:0], held[31:16]};
            default: steered = {steer_new[23:0], held[31:24]};
        endcase
    end

    // pad bytes of the last word
    always_comb begin
        lane_mask = 4'b1111;
        if (body_last) begin
            case (tail_bytes)
                2'd1:    lane_mask = 4'b0001;
                2'd2:    lane_mask = 4'b0011;
                2'd3:    lane_mask = 4'b0111;
                default: lane_mask = 4'b1111;
            endcase
        end
    end

    assign bus_word = steered & {{8{lane_mask[3]}}, {8{lane_mask[2]}}, {8{lane_mask[1]}}, {8{lane_mask[0]}}};

    // data tokens: one per host word after the first, then the last word and the CRC
    assign emit_body = (state == DATA) & held_valid & body_more & (host_valid | host_done);
    assign emit_crc  = (state == DATA) & held_valid & ~body_more & host_done;

    assign body_words = {1'b0, out_iu_length[15:2]} + {14'd0, out_iu_length[1:0] != 2'd0};

    // state
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (take_cmd) begin
                    state_next = COMMAND;
                end else if (take_stale) begin
                    state_next = DRAIN;
                end else if (take_data) begin
                    state_next = DATA;
                end
            end
            COMMAND: begin
                if (flush | (emit_cmd & (cmd_index == 4'd11))) begin
                    state_next = IDLE;
                end
            end
            DATA: begin
                if (flush) begin
                    state_next = reads_more ? DRAIN : IDLE;
                end else if (emit_crc) begin
                    state_next = IDLE;
                end
            end
            default: begin
                if (~reads_more) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    // handshakes, one side at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            frame_cmd_ready <= 1'b0;
            out_iu_ready    <= 1'b0;
            stale_iu        <= 1'b0;
        end else begin
            state           <= state_next;
            stale_iu        <= (flush | stale_iu) & out_iu_valid & ~take_data;
            frame_cmd_ready <= (state_next == IDLE) & ~take_cmd & ~take_data & ~quiesce & frame_cmd_valid;
            out_iu_ready    <= (state_next == IDLE) & ~take_cmd & ~take_data & ~quiesce & ~frame_cmd_valid & out_iu_valid;
        end
    end

    // command fields
    always_ff @(posedge clk) begin
        if (take_cmd) begin
            cmd_tag    <= frame_cmd_tag;
            cmd_lun    <= frame_cmd_lun;
            cmd_attr   <= frame_cmd_attr;
            cmd_tmf    <= frame_cmd_tmf;
            cmd_length <= frame_cmd_length;
            cmd_cdb    <= frame_cmd_cdb;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_index <= 4'd0;
        end else if (take_cmd) begin
            cmd_index <= 4'd0;
        end else if (emit_cmd) begin
            cmd_index <= cmd_index + 4'd1;
        end
    end

    // data IU counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_left <= 15'd0;
            reads_more <= 1'b0;
            extra_slot <= 1'b0;
            host_left  <= 15'd0;
            host_done  <= 1'b1;
            body_left  <= 15'd0;
            body_more  <= 1'b0;
            body_last  <= 1'b0;
            align      <= 2'd0;
            tail_bytes <= 2'd0;
            held_valid <= 1'b0;
        end else if (take_data) begin
            reads_left <= out_iu_words;
            reads_more <= out_iu_words != 15'd0;
            extra_slot <= out_iu_words == body_words;
            host_left  <= out_iu_words;
            host_done  <= out_iu_words == 15'd0;
            body_left  <= body_words;
            body_more  <= body_words != 15'd0;
            body_last  <= body_words == 15'd1;
            align      <= out_iu_align;
            tail_bytes <= out_iu_length[1:0];
            held_valid <= 1'b0;
        end else begin
            if (read_fifo) begin
                reads_left <= reads_left - 15'd1;
                reads_more <= reads_left != 15'd1;
            end
            if (state == DATA & slot_free) begin
                extra_slot <= 1'b0;
            end
            if (host_valid) begin
                host_left  <= host_left - 15'd1;
                host_done  <= host_left == 15'd1;
                held_valid <= 1'b1;
            end
            if (emit_body) begin
                body_left <= body_left - 15'd1;
                body_more <= ~body_last;
                body_last <= body_left == 15'd2;
            end
        end
    end

    // held host word
    always_ff @(posedge clk) begin
        if (host_valid) begin
            held <= host_word;
        end
    end

    // FIFO read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_issued    <= 1'b0;
            fetch_returning <= 1'b0;
            host_valid      <= 1'b0;
        end else if (flush) begin
            fetch_issued    <= 1'b0;
            fetch_returning <= 1'b0;
            host_valid      <= 1'b0;
        end else begin
            fetch_issued    <= read_fifo & (state == DATA);
            fetch_returning <= fetch_issued;
            host_valid      <= fetch_returning;
        end
    end

    // loaded every cycle to keep the macro read path short
    always_ff @(posedge clk) begin
        host_word <= out_read_data;
    end
    assign out_read_word = host_word;

    // slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 4'd0;
        end else if (flush) begin
            reserved <= 4'd0;
        end else begin
            reserved <= reserved + {3'd0, reserve} - {3'd0, pop};
        end
    end

    // token register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid    <= 1'b0;
            token_crc      <= 1'b0;
            token_first    <= 1'b0;
            token_cmd_end  <= 1'b0;
            token_data_end <= 1'b0;
            iu_first       <= 1'b0;
        end else begin
            token_valid    <= ~flush & (emit_cmd | emit_body | emit_crc);
            token_crc      <= emit_cmd ? (cmd_index == 4'd4 | cmd_index == 4'd11) : emit_crc;
            token_first    <= emit_cmd ? (cmd_index == 4'd0 | cmd_index == 4'd5) : (emit_body & iu_first);
            token_cmd_end  <= emit_cmd & (cmd_index == 4'd11);
            token_data_end <= emit_crc;
            if (take_data) begin
                iu_first <= 1'b1;
            end else if (emit_body) begin
                iu_first <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (emit_cmd | emit_body) begin
            token_word <= emit_cmd ? cmd_word : bus_word;
        end
    end

    // CRC and parity
    crc32_step u_crc (
        .crc_in  (token_first ? 32'hFFFF_FFFF : crc_state),
        .data    (token_word),
        .crc_out (crc_next)
    );

    always_ff @(posedge clk) begin
        if (token_valid & ~token_crc) begin
            crc_state <= crc_next;
        end
    end

    assign push          = token_valid;
    assign push_word     = token_crc ? ~crc_state : token_word;
    assign push_cmd_end  = token_cmd_end;
    assign push_data_end = token_data_end;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            push_parity[i] = ~(^push_word[8*i +: 8]);
        end
    end

endmodule
