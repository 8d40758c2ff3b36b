// Pointers, levels and free space of the outbound and inbound FIFOs.
//
// Every macro input comes from a flop that is loaded when a read or write is
// requested, and the pointer moves on at the same edge. On the inbound side
// the words of a read data IU are written before the control has answered its
// L_Q: they sit between the commit and write pointers, where the read side
// cannot see them, and a rejected IU is removed by moving the write pointer
// back. Each IU that ended before its answer leaves a mark at its end, and a
// cut marks the point where an IU that ended early stops. Cuts wait in a queue
// until the read side reaches them, in the order of the bursts. In DATA IN the
// outbound FIFO can also hold the deframer's stored L_Qs.

module fifo_control #(
    parameter int WAIT_DEPTH = 9,
    // An IU gets its cut once it is accepted, and its burst takes the cut
    // before its last word. So the cuts pending are at most those of the
    // burst being read, of the four released bursts that wait for it, and of
    // the IU that the task engine accepted while its TRANSFER IN waits for a
    // place among those four.
    parameter int CUT_DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    // outbound
    input  logic        out_write,
    input  logic [31:0] out_write_data,
    input  logic        out_read,
    output logic [8:0]  out_count,

    // stored L_Qs
    input  logic        store_write,
    input  logic [31:0] store_write_data,
    input  logic        store_read,
    input  logic        store_clear,

    output logic        fifo_out_wr_en,
    output logic [7:0]  fifo_out_wr_addr,
    output logic [31:0] fifo_out_wr_data,
    output logic        fifo_out_rd_en,
    output logic [7:0]  fifo_out_rd_addr,

    // inbound writes
    input  logic        in_write,
    input  logic [31:0] in_write_data,
    input  logic        in_commit_all,
    input  logic        in_commit_mark,
    input  logic        in_set_mark,
    input  logic        in_pop_mark,
    input  logic [3:0]  in_mark_count,
    input  logic        in_rollback,
    input  logic        in_cut_now,
    input  logic        in_cut_mark,
    input  logic [8:0]  in_mark_value,
    output logic [8:0]  in_write_end,
    output logic [8:0]  in_used,

    // inbound reads
    input  logic        in_read,
    input  logic        in_cut_clear,
    output logic [8:0]  in_available,
    output logic        in_cut_reached,

    output logic        fifo_in_wr_en,
    output logic [7:0]  fifo_in_wr_addr,
    output logic [31:0] fifo_in_wr_data,
    output logic        fifo_in_rd_en,
    output logic [7:0]  fifo_in_rd_addr
);

    logic [7:0] out_write_pointer;
    logic [7:0] out_read_pointer;

    logic [8:0] in_write_pointer;
    logic [8:0] in_commit_pointer;
    logic [8:0] in_mark [WAIT_DEPTH];
    logic [8:0] in_read_pointer;
    logic [8:0] in_cut_pointer [CUT_DEPTH];
    logic [2:0] in_cut_count;
    logic [2:0] in_cut_kept;

    logic [8:0] in_write_next;
    logic [8:0] in_commit_next;
    logic [8:0] in_read_next;
    logic [3:0] in_mark_kept;
    logic [8:0] in_mark_level;
    logic [8:0] in_used_base;
    logic [8:0] in_available_base;

    logic       out_push;
    logic       out_pop;

    assign out_push = out_write | store_write;
    assign out_pop  = out_read | store_read;

    // outbound macro inputs
    always_ff @(posedge clk) begin
        if (out_push) begin
            fifo_out_wr_addr <= out_write_pointer;
            fifo_out_wr_data <= store_write ? store_write_data : out_write_data;
        end
        if (out_pop) begin
            fifo_out_rd_addr <= out_read_pointer;
        end
    end

    // outbound pointers and level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_out_wr_en    <= 1'b0;
            fifo_out_rd_en    <= 1'b0;
            out_write_pointer <= 8'd0;
            out_read_pointer  <= 8'd0;
            out_count         <= 9'd0;
        end else begin
            fifo_out_wr_en    <= out_push;
            fifo_out_rd_en    <= out_pop;
            out_write_pointer <= out_write_pointer + {7'd0, out_push};
            if (store_clear) begin
                out_read_pointer <= out_write_pointer;
                out_count        <= 9'd0;
            end else begin
                out_read_pointer <= out_read_pointer + {7'd0, out_pop};
                out_count        <= out_count + {8'd0, out_push} - {8'd0, out_pop};
            end
        end
    end

    // inbound next pointers
    assign in_write_next = in_rollback ? in_commit_pointer : in_write_pointer + {8'd0, in_write};
    assign in_write_end  = in_write_next;

    always_comb begin
        in_commit_next = in_commit_pointer;
        if (in_commit_all) begin
            in_commit_next = in_write_next;
        end else if (in_commit_mark) begin
            in_commit_next = in_mark[0];
        end
    end

    assign in_read_next = in_read_pointer + {8'd0, in_read};

    // levels before this cycle's read, which arrives late and only selects
    // The levels are kept as registers (in_used is write less read, and
    // in_available commit less read) and stepped, so the answer only selects
    // among sums formed from flops.
    assign in_mark_level = in_mark[0] - in_read_pointer;

    always_comb begin
        in_used_base = in_rollback ? in_available : in_used + {8'd0, in_write};
        in_available_base = in_available;
        if (in_commit_all) begin
            in_available_base = in_used_base;
        end else if (in_commit_mark) begin
            in_available_base = in_mark_level;
        end
    end

    // inbound macro inputs
    always_ff @(posedge clk) begin
        if (in_write) begin
            fifo_in_wr_addr <= in_write_pointer[7:0];
            fifo_in_wr_data <= in_write_data;
        end
        if (in_read) begin
            fifo_in_rd_addr <= in_read_pointer[7:0];
        end
    end

    // inbound pointers and levels
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_in_wr_en     <= 1'b0;
            fifo_in_rd_en     <= 1'b0;
            in_write_pointer  <= 9'd0;
            in_commit_pointer <= 9'd0;
            in_read_pointer   <= 9'd0;
            in_used           <= 9'd0;
            in_available      <= 9'd0;
        end else begin
            fifo_in_wr_en     <= in_write;
            fifo_in_rd_en     <= in_read;
            in_write_pointer  <= in_write_next;
            in_commit_pointer <= in_commit_next;
            in_read_pointer   <= in_read_next;
            in_used           <= in_read ? in_used_base - 9'd1 : in_used_base;
            in_available      <= in_read ? in_available_base - 9'd1 : in_available_base;
        end
    end

    // ends of the IUs waiting for their answers, oldest in entry 0
    // After a rollback every waiting IU has lost its words, so each mark
    // goes back to the commit pointer with the write pointer.
    assign in_mark_kept = in_mark_count - {3'd0, in_pop_mark};

    always_ff @(posedge clk) begin
        for (int i = 0; i < WAIT_DEPTH; i++) begin
            if (in_rollback) begin
                in_mark[i] <= in_commit_pointer;
            end else if (in_pop_mark && i < WAIT_DEPTH - 1) begin
                in_mark[i] <= in_mark[i + 1];
            end
            if (in_set_mark && in_mark_kept == 4'(i)) begin
                in_mark[i] <= in_mark_value;
            end
        end
    end

    // cuts of IUs that ended early, oldest in entry 0
    // The read side takes the oldest when it reaches it. An IU answered from
    // the wait queue is older than the one being received, so its cut goes
    // in first when both come in one cycle.
    assign in_cut_kept = in_cut_count - {2'd0, in_cut_clear};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_cut_count <= 3'd0;
        end else begin
            in_cut_count <= in_cut_kept + {2'd0, in_cut_mark} + {2'd0, in_cut_now};
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < CUT_DEPTH; i++) begin
            if (in_cut_clear && i < CUT_DEPTH - 1) begin
                in_cut_pointer[i] <= in_cut_pointer[i + 1];
            end
            if (in_cut_mark && in_cut_kept == 3'(i)) begin
                in_cut_pointer[i] <= in_mark[0];
            end
            if (in_cut_now && in_cut_kept + {2'd0, in_cut_mark} == 3'(i)) begin
                in_cut_pointer[i] <= in_write_next;
            end
        end
    end

    assign in_cut_reached = (in_cut_count != 3'd0) & (in_read_pointer == in_cut_pointer[0]);

endmodule
