// Host command and completion streams of one channel.
//
// Beat 0 of a command is held in the beat register while the host waits, so
// the queue manager can decide on the whole command before it is taken. The
// beats then pass one at a time through the same register. Completion messages
// leave through an output register with one skid entry, and a TRANSFER IN that
// the host takes releases its burst to the read side of the data path.

module host_command_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        quiesce,
    input  logic        enable,

    // command stream
    input  logic [63:0] host_cmd_data,
    input  logic        host_cmd_valid,
    output logic        host_cmd_ready,

    // completion stream
    output logic [63:0] host_cpl_data,
    output logic        host_cpl_valid,
    input  logic        host_cpl_ready,

    // beats to the queue manager
    output logic        command_waiting,
    output logic [63:0] command_beat,
    input  logic        command_admit,
    output logic        beat_valid,
    output logic [1:0]  beat_index,
    input  logic        beat_taken,

    // messages from the queue manager
    input  logic        message_valid,
    input  logic [63:0] message_data,
    output logic        message_ready,

    // read burst release
    output logic        in_release_valid,
    output logic [15:0] in_release_length,
    output logic [1:0]  in_release_align,
    output logic [14:0] in_release_words
);

    localparam logic [3:0] TRANSFER_IN = 4'd3;

    logic       command_open;
    logic [2:0] beats_received;
    logic       beat_full;
    logic       beat_moves;
    logic       beat_full_next;
    logic       peeking;

    assign beat_moves = host_cmd_valid && host_cmd_ready;
    assign beat_full_next = (beat_full && !beat_taken) || beat_moves;
    assign peeking = !command_open && !beat_full;

    // beat register, also the view of a waiting beat 0
    always_ff @(posedge clk) begin
        if (beat_moves || (peeking && host_cmd_valid)) begin
            command_beat <= host_cmd_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_waiting <= 1'b0;
            command_open <= 1'b0;
            beats_received <= '0;
            beat_full <= 1'b0;
            beat_index <= '0;
            host_cmd_ready <= 1'b0;
        end else begin
            command_waiting <= peeking && host_cmd_valid && !command_admit;
            beat_full <= beat_full_next;

            if (command_admit) begin
                command_open <= 1'b1;
                beats_received <= '0;
            end else if (beat_taken && beat_index == 2'd3) begin
                command_open <= 1'b0;
            end

            if (beat_moves) begin
                beats_received <= beats_received + 1'b1;
                beat_index <= beats_received[1:0];
            end

            host_cmd_ready <= (command_admit || command_open)
                              && !beat_full_next
                              && !beats_received[2]
                              && !(beat_moves && beats_received == 3'd3)
                              && enable
                              && !quiesce;
        end
    end

    assign beat_valid = beat_full;

    // completion output with one skid entry
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        output_free;
    logic        push;

    assign output_free = !host_cpl_valid || host_cpl_ready;
    assign push = message_valid && message_ready;
    assign message_ready = !skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_cpl_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (quiesce) begin
            host_cpl_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            host_cpl_valid <= skid_valid || push;
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_cpl_data <= 64'd0;
        end else if (output_free && (skid_valid || push)) begin
            host_cpl_data <= skid_valid ? skid_data : message_data;
        end
    end

    always_ff @(posedge clk) begin
        if (push && !output_free) begin
            skid_data <= message_data;
        end
    end

    // release a read burst once its TRANSFER IN is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_release_valid <= 1'b0;
        end else begin
            in_release_valid <= host_cpl_valid && host_cpl_ready && host_cpl_data[63:60] == TRANSFER_IN;
        end
    end

    always_ff @(posedge clk) begin
        if (host_cpl_valid && host_cpl_ready) begin
            in_release_length <= host_cpl_data[47:32];
            in_release_align <= host_cpl_data[1:0];
            in_release_words <= 15'((17'(host_cpl_data[47:32]) + 17'(host_cpl_data[1:0]) + 17'd3) >> 2);
        end
    end

endmodule
