// Eight framed words waiting for their ACK, beside the south port.

module ready_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        push,
    input  logic [31:0] push_word,
    input  logic [3:0]  push_parity,
    input  logic        push_cmd_end,
    input  logic        push_data_end,

    input  logic        pop,
    output logic [31:0] head_word,
    output logic [3:0]  head_parity,
    output logic        cmd_out_done,
    output logic        data_out_done
);

    logic [31:0] word   [8];
    logic [3:0]  parity [8];
    logic [7:0]  cmd_end;
    logic [7:0]  data_end;
    logic [2:0]  tail;
    logic [2:0]  head;

    // entries
    always_ff @(posedge clk) begin
        if (push) begin
            word[tail]   <= push_word;
            parity[tail] <= push_parity;
        end
    end

    // end flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_end  <= 8'd0;
            data_end <= 8'd0;
        end else if (push) begin
            cmd_end[tail]  <= push_cmd_end;
            data_end[tail] <= push_data_end;
        end
    end

    // pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 3'd0;
            head <= 3'd0;
        end else if (flush) begin
            tail <= 3'd0;
            head <= 3'd0;
        end else begin
            tail <= tail + {2'd0, push};
            head <= head + {2'd0, pop};
        end
    end

    assign head_word   = word[head];
    assign head_parity = parity[head];

    // last word of an IU leaves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_out_done  <= 1'b0;
            data_out_done <= 1'b0;
        end else begin
            cmd_out_done  <= pop & ~flush & cmd_end[head];
            data_out_done <= pop & ~flush & data_end[head];
        end
    end

endmodule
