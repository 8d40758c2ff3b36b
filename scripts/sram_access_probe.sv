// Memory accesses of one channel in a bench run, bound into scsi_channel

module sram_access_probe (
    input logic       clk,
    input logic       control_open,

    input logic       fifo_out_wr_en,
    input logic       fifo_out_rd_en,
    input logic       fifo_in_wr_en,
    input logic       fifo_in_rd_en,
    input logic       queue_a_en,
    input logic       queue_b_en,
    input logic       queue_ab_write,
    input logic       queue_c_en,
    input logic       queue_c_write,
    input logic       nexus_en,
    input logic       nexus_write_en,

    input logic       framer_returning,
    input logic       framer_flush,
    input logic [2:0] replay_step,
    input logic       replay_push,
    input logic       host_returning,
    input logic       host_returning_zero,
    input logic       queue_c_stage,
    input logic       queue_ab_stage,
    input logic       queue_ab_pick_b,
    input logic [2:0] nexus_state,
    input logic       nexus_sweep_phase
);

    typedef enum int {
        FIFO_OUT_WRITE,
        FIFO_OUT_READ,
        FIFO_IN_WRITE,
        FIFO_IN_READ,
        QUEUE_A,
        QUEUE_B,
        QUEUE_C,
        NEXUS,
        PORTS
    } port_t;

    // queue_manager's nexus_state_t, in declaration order
    localparam logic [2:0] NEXUS_SWEEP = 3'd0;
    localparam logic [2:0] NEXUS_WAIT  = 3'd3;

    longint cycles;
    longint enables [PORTS];
    longint writes  [PORTS];
    longint reads   [PORTS];
    longint used    [PORTS];

    logic out_read_valid;
    logic out_read_late;
    logic in_read_valid;
    logic queue_a_read_valid;
    logic queue_b_read_valid;
    logic queue_c_read_valid;
    logic nexus_read_valid;

    logic framer_takes;
    logic deframer_takes;
    logic host_takes;
    logic nexus_takes;

    assign framer_takes   = framer_returning & ~framer_flush;
    assign deframer_takes = (replay_step == 3'd3) | replay_push;
    assign host_takes     = host_returning & ~host_returning_zero;
    assign nexus_takes    = (nexus_state == NEXUS_WAIT) | ((nexus_state == NEXUS_SWEEP) & ~nexus_sweep_phase);

    initial begin
        cycles = 0;
        for (int port = 0; port < PORTS; port++) begin
            enables[port] = 0;
            writes[port]  = 0;
            reads[port]   = 0;
            used[port]    = 0;
        end
        out_read_valid     = 1'b0;
        out_read_late      = 1'b0;
        in_read_valid      = 1'b0;
        queue_a_read_valid = 1'b0;
        queue_b_read_valid = 1'b0;
        queue_c_read_valid = 1'b0;
        nexus_read_valid   = 1'b0;
    end

    function automatic void count(port_t port, logic enable, logic write);
        if (enable) begin
            enables[port]++;
            if (write) writes[port]++;
            else reads[port]++;
        end
    endfunction

    always @(posedge clk) begin
        cycles++;

        // accesses at this edge
        count(FIFO_OUT_WRITE, fifo_out_wr_en, 1'b1);
        count(FIFO_OUT_READ,  fifo_out_rd_en, 1'b0);
        count(FIFO_IN_WRITE,  fifo_in_wr_en,  1'b1);
        count(FIFO_IN_READ,   fifo_in_rd_en,  1'b0);
        count(QUEUE_A,        queue_a_en,     queue_ab_write);
        count(QUEUE_B,        queue_b_en,     queue_ab_write);
        count(QUEUE_C,        queue_c_en,     queue_c_write);
        count(NEXUS,          nexus_en,       nexus_write_en);

        // Loads of the data read at the edge before, which is valid on the macro output in this cycle.
        // The outbound FIFO's stored L_Q records reach the deframer a cycle later through the framer's
        // host_word, and the queue manager loads only at edges where its control clock runs.
        if (out_read_valid & framer_takes) used[FIFO_OUT_READ]++;
        if (out_read_late & deframer_takes) used[FIFO_OUT_READ]++;
        if (in_read_valid & host_takes) used[FIFO_IN_READ]++;
        if (queue_a_read_valid & control_open & queue_ab_stage & ~queue_ab_pick_b) used[QUEUE_A]++;
        if (queue_b_read_valid & control_open & queue_ab_stage & queue_ab_pick_b) used[QUEUE_B]++;
        if (queue_c_read_valid & control_open & queue_c_stage) used[QUEUE_C]++;
        if (nexus_read_valid & control_open & nexus_takes) used[NEXUS]++;

        out_read_late      <= out_read_valid & ~framer_takes;
        out_read_valid     <= fifo_out_rd_en;
        in_read_valid      <= fifo_in_rd_en;
        queue_a_read_valid <= queue_a_en & ~queue_ab_write;
        queue_b_read_valid <= queue_b_en & ~queue_ab_write;
        queue_c_read_valid <= queue_c_en & ~queue_c_write;
        nexus_read_valid   <= nexus_en & ~nexus_write_en;
    end

    function automatic void report(string memory, string port_name, port_t port);
        $display("SRAM %s %s %s cycles %0d enables %0d writes %0d reads %0d used %0d", scope, memory, port_name,
                 cycles, enables[port], writes[port], reads[port], used[port]);
    endfunction

    string scope;

    final begin
        scope = $sformatf("%m");
        report("u_fifo_out", "A", FIFO_OUT_WRITE);
        report("u_fifo_out", "B", FIFO_OUT_READ);
        report("u_fifo_in",  "A", FIFO_IN_WRITE);
        report("u_fifo_in",  "B", FIFO_IN_READ);
        report("u_queue_a",  "A", QUEUE_A);
        report("u_queue_b",  "A", QUEUE_B);
        report("u_queue_c",  "A", QUEUE_C);
        report("u_nexus",    "A", NEXUS);
    end

endmodule

bind scsi_channel sram_access_probe u_sram_access_probe (
    .clk                 (clk),
    .control_open        (u_control_gate.enable | u_control_gate.test_enable),
    .fifo_out_wr_en      (fifo_out_wr_en),
    .fifo_out_rd_en      (fifo_out_rd_en),
    .fifo_in_wr_en       (fifo_in_wr_en),
    .fifo_in_rd_en       (fifo_in_rd_en),
    .queue_a_en          (queue_a_en),
    .queue_b_en          (queue_b_en),
    .queue_ab_write      (queue_ab_write),
    .queue_c_en          (queue_c_en),
    .queue_c_write       (queue_c_write),
    .nexus_en            (nexus_en),
    .nexus_write_en      (nexus_write_en),
    .framer_returning    (u_data_path.u_iu_framer.fetch_returning),
    .framer_flush        (u_data_path.u_iu_framer.flush),
    .replay_step         (u_data_path.u_iu_deframer.replay_step),
    .replay_push         (u_data_path.u_iu_deframer.replay_push),
    .host_returning      (u_data_path.u_host_data_port.returning_valid),
    .host_returning_zero (u_data_path.u_host_data_port.returning_zero),
    .queue_c_stage       (u_queue_manager.c_stage1),
    .queue_ab_stage      (u_queue_manager.ab_stage1),
    .queue_ab_pick_b     (u_queue_manager.ab_pick_b1),
    .nexus_state         (u_queue_manager.nexus_state),
    .nexus_sweep_phase   (u_queue_manager.sweep_phase)
);
