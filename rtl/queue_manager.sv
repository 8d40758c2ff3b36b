// Queue manager of one channel: tags, queue tables, nexus table and task flow.
//
// The command intake takes a command from the host port once it can be
// accepted, writes it into queue tables A, B and C and sends ACCEPTED. The
// task engine frames commands for the sequencer, answers each L_Q from the
// context cache or a reload from table C, sends the TRANSFER and COMPLETE
// messages and ends every task after a bus reset. A third machine owns the
// nexus table port and runs the register accesses and the engine's
// read-modify-write steps one at a time, after clearing every outstanding
// count once after reset. The read of a reselecting target's parameters
// slips in between those steps instead of waiting for them.

module queue_manager (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         enable,

    // host command port
    input  logic         command_waiting,
    input  logic [63:0]  command_beat,
    output logic         command_admit,
    input  logic         beat_valid,
    input  logic [1:0]   beat_index,
    output logic         beat_taken,
    output logic         message_valid,
    output logic [63:0]  message_data,
    input  logic         message_ready,

    // bus sequencer
    input  logic         bus_ready,
    input  logic         frame_allowed,
    input  logic         connected,
    input  logic [3:0]   connected_target,
    input  logic         flush,
    input  logic         event_arb_won,
    input  logic         event_sel_done,
    input  logic         event_sel_timeout,
    input  logic         event_drop,
    input  logic         event_resel,
    input  logic         event_disconnect,
    input  logic         event_bus_reset,
    output logic         select_request,
    output logic [3:0]   select_target,
    output logic         task_protocol_error,
    output logic         frame_discard,

    // connected target's parameters
    output logic [7:0]   offset,
    output logic [7:0]   xfer_period,
    output logic         xfer_wide,

    // framer
    output logic         frame_cmd_valid,
    input  logic         frame_cmd_ready,
    output logic [7:0]   frame_cmd_tag,
    output logic [3:0]   frame_cmd_lun,
    output logic [1:0]   frame_cmd_attr,
    output logic [7:0]   frame_cmd_tmf,
    output logic [19:0]  frame_cmd_length,
    output logic [127:0] frame_cmd_cdb,
    output logic         out_iu_valid,
    input  logic         out_iu_ready,
    output logic [15:0]  out_iu_length,
    output logic [1:0]   out_iu_align,
    output logic [14:0]  out_iu_words,
    input  logic         out_burst_idle,
    input  logic         in_burst_started,

    // deframer
    input  logic         lq_valid,
    input  logic [7:0]   lq_type,
    input  logic [7:0]   lq_tag,
    input  logic [23:0]  lq_length,
    input  logic         lq_crc_ok,
    input  logic [3:0]   lq_target,
    input  logic         store_busy,
    input  logic         store_blocked,
    output logic         lq_reply_valid,
    output logic         lq_reply_accept,
    output logic         lq_reply_clear,
    output logic [3:0]   lq_room,
    input  logic         status_valid,
    input  logic [7:0]   status_code,
    input  logic         status_ok,
    input  logic         data_in_done,
    input  logic         data_in_crc_error,
    input  logic         data_in_parity_error,

    // context cache
    output logic         cache_lookup,
    output logic [3:0]   cache_lookup_target,
    output logic [7:0]   cache_lookup_tag,
    input  logic         cache_hit,
    output logic         cache_activate,
    output logic         cache_invalidate_hit,
    output logic         cache_install,
    output logic [3:0]   cache_install_target,
    output logic [7:0]   cache_install_tag,
    output logic [3:0]   cache_install_lun,
    output logic         cache_install_read,
    output logic [31:0]  cache_install_pointer,
    output logic [19:0]  cache_install_remaining,
    output logic [1:0]   cache_install_errors,
    output logic         cache_advance,
    output logic [15:0]  cache_advance_length,
    output logic         cache_add_errors,
    output logic [1:0]   cache_new_errors,
    output logic         cache_deactivate,
    output logic         cache_invalidate_all,
    input  logic         active_valid,
    input  logic [3:0]   active_target,
    input  logic [7:0]   active_tag,
    input  logic [3:0]   active_lun,
    input  logic         active_read,
    input  logic [31:0]  active_pointer,
    input  logic [19:0]  active_remaining,
    input  logic [1:0]   active_errors,

    // queue tables A and B, one write bus
    output logic         queue_a_en,
    output logic         queue_b_en,
    output logic         queue_ab_write,
    output logic [7:0]   queue_ab_addr,
    output logic [63:0]  queue_ab_wdata,
    input  logic [63:0]  queue_a_rdata,
    input  logic [63:0]  queue_b_rdata,

    // queue table C
    output logic         queue_c_en,
    output logic         queue_c_write,
    output logic [7:0]   queue_c_addr,
    output logic [63:0]  queue_c_wdata,
    input  logic [63:0]  queue_c_rdata,

    // nexus table
    output logic         nexus_en,
    output logic         nexus_write_en,
    output logic [7:0]   nexus_addr,
    output logic [31:0]  nexus_mem_wdata,
    input  logic [31:0]  nexus_mem_rdata,

    // register file
    input  logic         nexus_req,
    input  logic         nexus_write,
    input  logic [7:0]   nexus_index,
    // a register write clears the count, and reserved bits are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  nexus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         nexus_ack,
    output logic [31:0]  nexus_rdata,
    output logic [8:0]   tags_in_use,
    output logic         nexus_busy
);

    localparam logic [3:0] OPCODE_NEW_TASK = 4'd1;
    localparam logic [3:0] OPCODE_ABORT    = 4'd2;
    localparam logic [3:0] MESSAGE_ACCEPTED     = 4'd1;
    localparam logic [3:0] MESSAGE_TRANSFER_OUT = 4'd2;
    localparam logic [3:0] MESSAGE_TRANSFER_IN  = 4'd3;
    localparam logic [3:0] MESSAGE_COMPLETE     = 4'd4;
    localparam logic [7:0] LQ_DATA   = 8'h02;
    localparam logic [7:0] LQ_STATUS = 8'h03;
    localparam logic [7:0] CODE_BUS_RESET = 8'h04;
    localparam logic [7:0] CODE_ABORTED   = 8'h08;
    localparam logic [7:0] CODE_TIMEOUT   = 8'h10;

    // shared requests, driven by the two machines below
    logic        task_c_read;
    logic        task_c_writeback;
    logic [7:0]  task_c_addr;
    logic        task_read_a;
    logic        task_read_b;
    logic        task_message_load;
    logic [63:0] task_message;
    logic        task_free;
    logic        task_abort_set;
    logic        task_abort_clear;
    logic [7:0]  task_bitmap_tag;
    logic        task_probe;
    logic [7:0]  task_probe_tag;
    logic        task_decrement;
    logic [7:0]  task_decrement_index;
    logic        task_link_request;
    logic        select_pop;
    logic        abort_pop;
    logic        queues_clear;
    logic        abort_drop;

    logic        command_c_write;
    logic        command_a_write;
    logic        command_b_write;
    logic        command_message_load;
    logic        command_allocate;
    logic        select_push;
    logic        abort_push;
    logic        admit_request;
    logic [7:0]  admit_request_index;

    logic        message_free;

    // capture row of table C; bit 63 is reserved
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] queue_c_row;
    /* verilator lint_on UNUSEDSIGNAL */

    assign message_free = !message_valid || message_ready;

    // free tags, one update port
    logic [255:0] free_tags;
    logic         free_update;
    logic [7:0]   free_update_tag;
    logic         free_gated_clk;
    logic [7:0]   next_free_tag;
    logic         next_free_valid;

    assign free_update = task_free || command_allocate;
    assign free_update_tag = task_free ? task_bitmap_tag : next_free_tag;

    clock_gate u_free_gate (
        .clk         (clk),
        .enable      (free_update || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (free_gated_clk)
    );

    always_ff @(posedge free_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_tags <= '1;
        end else begin
            free_tags[free_update_tag] <= task_free;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tags_in_use <= '0;
        end else if (task_free) begin
            tags_in_use <= tags_in_use - 1'b1;
        end else if (command_allocate) begin
            tags_in_use <= tags_in_use + 1'b1;
        end
    end

    // next free tag, a two-level priority search registered one cycle ahead
    // the last bit needs no test
    function automatic logic [1:0] lowest_of_four(input logic [2:0] bits);
        if (bits[0]) begin
            return 2'd0;
        end else if (bits[1]) begin
            return 2'd1;
        end else if (bits[2]) begin
            return 2'd2;
        end
        return 2'd3;
    endfunction

    function automatic logic [3:0] lowest_of_sixteen(input logic [15:0] bits);
        logic [2:0] nibble_any;
        logic [1:0] nibble;
        logic [2:0] chosen;
        for (int i = 0; i < 3; i++) begin
            nibble_any[i] = |bits[4*i +: 4];
        end
        nibble = lowest_of_four(nibble_any);
        chosen = bits[4*nibble +: 3];
        return {nibble, lowest_of_four(chosen)};
    endfunction

    logic [15:0] group_any;
    logic [3:0]  group_lowest [16];
    logic [3:0]  first_group;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            group_any[g] = |free_tags[16*g +: 16];
            group_lowest[g] = lowest_of_sixteen(free_tags[16*g +: 16]);
        end
        first_group = lowest_of_sixteen(group_any);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_free_tag <= '0;
            next_free_valid <= 1'b0;
        end else begin
            next_free_tag <= {first_group, group_lowest[first_group]};
            next_free_valid <= |group_any && !free_update;
        end
    end

    // aborted tags
    logic [255:0] aborted_tags;
    logic         abort_gated_clk;

    clock_gate u_abort_gate (
        .clk         (clk),
        .enable      (task_abort_set || task_abort_clear || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (abort_gated_clk)
    );

    always_ff @(posedge abort_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            aborted_tags <= '0;
        end else begin
            aborted_tags[task_bitmap_tag] <= task_abort_set;
        end
    end

    // tag probe, shared by the task engine (registered) and abort intake
    logic       command_holds_tag;
    logic [7:0] command_tag;
    logic [7:0] probe_tag;
    logic       probe_free;
    logic       probe_in_use;
    logic       probe_aborted;

    assign probe_tag = task_probe ? task_probe_tag : command_beat[47:40];
    assign probe_free = free_tags[probe_tag];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_in_use <= 1'b0;
            probe_aborted <= 1'b0;
        end else if (task_probe) begin
            // a tag still being written by the intake is not yet in use
            probe_in_use <= !probe_free && !(command_holds_tag && command_tag == probe_tag);
            probe_aborted <= aborted_tags[probe_tag];
        end
    end

    // selection queue
    logic [7:0] select_queue [16];
    logic [3:0] select_head;
    logic [4:0] select_count;
    logic [7:0] select_head_tag;
    logic [7:0] select_push_tag;

    assign select_head_tag = select_queue[select_head];

    always_ff @(posedge clk) begin
        if (select_push) begin
            select_queue[4'(select_head + select_count[3:0])] <= select_push_tag;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_head <= '0;
            select_count <= '0;
        end else if (queues_clear) begin
            select_count <= '0;
        end else begin
            if (select_pop) begin
                select_head <= select_head + 1'b1;
            end
            select_count <= select_count + 5'(select_push) - 5'(select_pop);
        end
    end

    // abort queue
    logic [7:0] abort_queue_tag [4];
    logic [3:0] abort_live;
    logic [1:0] abort_head;
    logic [2:0] abort_count;
    logic [1:0] abort_tail;
    logic [7:0] abort_drop_tag;
    logic [7:0] abort_head_tag;

    assign abort_tail = 2'(abort_head + abort_count[1:0]);
    assign abort_head_tag = abort_queue_tag[abort_head];

    always_ff @(posedge clk) begin
        if (abort_push) begin
            abort_queue_tag[abort_tail] <= command_beat[47:40];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_head <= '0;
            abort_count <= '0;
            abort_live <= '0;
        end else if (queues_clear) begin
            abort_count <= '0;
            abort_live <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (abort_drop && abort_queue_tag[i] == abort_drop_tag) begin
                    abort_live[i] <= 1'b0;
                end
            end
            if (abort_push) begin
                abort_live[abort_tail] <= !(abort_drop && command_beat[47:40] == abort_drop_tag);
            end
            if (abort_pop) begin
                abort_head <= abort_head + 1'b1;
            end
            abort_count <= abort_count + 3'(abort_push) - 3'(abort_pop);
        end
    end

    // nexus table port
    typedef enum logic [2:0] {
        NEXUS_SWEEP,
        NEXUS_IDLE,
        NEXUS_READ,
        NEXUS_WAIT,
        NEXUS_MODIFY
    } nexus_state_t;

    typedef enum logic [1:0] {
        JOB_REGISTER,
        JOB_LINK,
        JOB_DECREMENT,
        JOB_ADMIT
    } nexus_job_t;

    nexus_state_t nexus_state;
    nexus_job_t   job_kind;
    logic [8:0]   sweep_index;
    logic         sweep_phase;
    logic         sweep_done;
    logic [31:0]  nexus_row;

    logic         link_pending;
    logic [3:0]   link_target;
    logic [7:0]   pending_offset;
    logic [7:0]   pending_period;
    logic         pending_wide;
    logic         pending_ready;

    // parameters of the connected target
    logic [7:0]   selected_offset;
    logic [7:0]   selected_period;
    logic         selected_wide;
    logic         resel_wanted;
    logic         resel_waiting;
    logic         resel_port_free;
    logic         resel_read;
    logic [1:0]   resel_stage;
    logic [16:0]  resel_row;
    logic         resel_loaded;

    logic         decrement_pending;
    logic [7:0]   decrement_index;
    logic         admit_pending;
    logic [7:0]   admit_index;
    logic         admit_ok;
    logic         admit_fail;
    logic         depth_blocked;

    logic         register_grant;
    logic [5:0]   row_count;
    logic [5:0]   row_depth;

    assign register_grant = nexus_req && !nexus_ack;

    // A reselection's read takes the port in any cycle that no register access
    // or table write needs, so it waits two cycles at most and the target's
    // values reach the pins before its first REQ can come. A job that it cuts
    // into restores the address before its write.
    assign resel_wanted = event_resel || resel_waiting;
    assign resel_port_free = (nexus_state == NEXUS_IDLE && !register_grant)
                             || nexus_state == NEXUS_READ
                             || nexus_state == NEXUS_WAIT
                             || (nexus_state == NEXUS_MODIFY && (job_kind == JOB_REGISTER || job_kind == JOB_LINK));
    assign resel_read = resel_wanted && resel_port_free;

    // The reselection's values go out from their capture row, which saves a
    // cycle against copying them into the registers below.
    assign offset = resel_loaded ? resel_row[16:9] : selected_offset;
    assign xfer_period = resel_loaded ? resel_row[8:1] : selected_period;
    assign xfer_wide = resel_loaded ? resel_row[0] : selected_wide;

    assign row_count = nexus_row[5:0];
    assign row_depth = nexus_row[13:8];
    assign sweep_done = nexus_state != NEXUS_SWEEP;
    assign nexus_busy = nexus_state != NEXUS_IDLE || nexus_ack || nexus_en;

    // reserved bits read as 0
    assign nexus_rdata = {nexus_row[31:15], 1'b0, nexus_row[13:8], 2'b00, nexus_row[5:0]};

    always_ff @(posedge clk) begin
        if (nexus_state == NEXUS_WAIT || (nexus_state == NEXUS_SWEEP && !sweep_phase)) begin
            nexus_row <= nexus_mem_rdata;
        end
        if (resel_stage[1]) begin
            resel_row <= nexus_mem_rdata[31:15];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nexus_state <= NEXUS_SWEEP;
            sweep_index <= '0;
            sweep_phase <= 1'b0;
            job_kind <= JOB_REGISTER;
            nexus_en <= 1'b0;
            nexus_write_en <= 1'b0;
            nexus_ack <= 1'b0;
            admit_ok <= 1'b0;
            admit_fail <= 1'b0;
            link_pending <= 1'b0;
            pending_ready <= 1'b0;
            decrement_pending <= 1'b0;
            admit_pending <= 1'b0;
            depth_blocked <= 1'b0;
            selected_offset <= '0;
            selected_period <= '0;
            selected_wide <= 1'b0;
            resel_waiting <= 1'b0;
            resel_stage <= '0;
            resel_loaded <= 1'b0;
            pending_offset <= '0;
            pending_period <= '0;
            pending_wide <= 1'b0;
        end else begin
            nexus_en <= 1'b0;
            nexus_write_en <= 1'b0;
            nexus_ack <= 1'b0;
            admit_ok <= 1'b0;
            admit_fail <= 1'b0;

            // connected target's parameters
            if (event_arb_won) begin
                selected_offset <= pending_offset;
                selected_period <= pending_period;
                selected_wide <= pending_wide;
                resel_loaded <= 1'b0;
            end else if (event_drop || event_sel_timeout || event_disconnect || event_bus_reset) begin
                selected_offset <= '0;
                selected_period <= '0;
                selected_wide <= 1'b0;
                resel_loaded <= 1'b0;
            end
            resel_waiting <= resel_wanted && !resel_read;
            resel_stage <= {resel_stage[0], resel_read};
            if (resel_stage[1] && connected) begin
                resel_loaded <= 1'b1;
            end

            case (nexus_state)
                NEXUS_SWEEP: begin
                    // reads on one edge, writes of the entry before on the next
                    sweep_phase <= !sweep_phase;
                    if (!sweep_phase && !sweep_index[8]) begin
                        nexus_en <= 1'b1;
                    end
                    if (sweep_phase && sweep_index != '0) begin
                        nexus_en <= 1'b1;
                        nexus_write_en <= 1'b1;
                    end
                    if (sweep_phase) begin
                        sweep_index <= sweep_index + 1'b1;
                        if (sweep_index[8]) begin
                            nexus_state <= NEXUS_IDLE;
                        end
                    end
                end

                NEXUS_IDLE: begin
                    if (register_grant) begin
                        nexus_en <= 1'b1;
                        job_kind <= JOB_REGISTER;
                        if (nexus_write) begin
                            nexus_write_en <= 1'b1;
                            nexus_ack <= 1'b1;
                            depth_blocked <= 1'b0;
                        end else begin
                            nexus_state <= NEXUS_READ;
                        end
                    end else if (resel_wanted) begin
                        // the port goes to the reselection
                    end else if (link_pending) begin
                        nexus_en <= 1'b1;
                        job_kind <= JOB_LINK;
                        link_pending <= 1'b0;
                        nexus_state <= NEXUS_READ;
                    end else if (decrement_pending) begin
                        nexus_en <= 1'b1;
                        job_kind <= JOB_DECREMENT;
                        nexus_state <= NEXUS_READ;
                    end else if (admit_pending) begin
                        nexus_en <= 1'b1;
                        job_kind <= JOB_ADMIT;
                        nexus_state <= NEXUS_READ;
                    end
                end

                NEXUS_READ: begin
                    nexus_state <= NEXUS_WAIT;
                end

                NEXUS_WAIT: begin
                    nexus_state <= NEXUS_MODIFY;
                end

                NEXUS_MODIFY: begin
                    nexus_state <= NEXUS_IDLE;
                    case (job_kind)
                        JOB_REGISTER: begin
                            nexus_ack <= 1'b1;
                        end
                        JOB_LINK: begin
                            pending_offset <= nexus_row[31:24];
                            pending_period <= nexus_row[23:16];
                            pending_wide <= nexus_row[15];
                            pending_ready <= 1'b1;
                        end
                        JOB_DECREMENT: begin
                            nexus_en <= 1'b1;
                            nexus_write_en <= 1'b1;
                            decrement_pending <= 1'b0;
                            depth_blocked <= 1'b0;
                        end
                        default: begin
                            admit_pending <= 1'b0;
                            if (row_count < row_depth) begin
                                nexus_en <= 1'b1;
                                nexus_write_en <= 1'b1;
                                admit_ok <= 1'b1;
                            end else begin
                                admit_fail <= 1'b1;
                                depth_blocked <= 1'b1;
                            end
                        end
                    endcase
                end

                default: begin
                    nexus_state <= NEXUS_IDLE;
                end
            endcase

            if (resel_read) begin
                nexus_en <= 1'b1;
            end

            // new requests
            if (task_link_request) begin
                link_pending <= 1'b1;
                pending_ready <= 1'b0;
            end
            if (task_decrement) begin
                decrement_pending <= 1'b1;
            end
            if (admit_request) begin
                admit_pending <= 1'b1;
            end
        end
    end

    // nexus address and data
    always_ff @(posedge clk) begin
        if (nexus_state == NEXUS_SWEEP) begin
            nexus_addr <= sweep_phase ? 8'(sweep_index - 1'b1) : sweep_index[7:0];
            nexus_mem_wdata <= {nexus_row[31:6], 6'd0};
        end else if (resel_read) begin
            nexus_addr <= {connected_target, 4'd0};
        end else if (nexus_state == NEXUS_IDLE) begin
            if (register_grant) begin
                nexus_addr <= nexus_index;
                nexus_mem_wdata <= {nexus_wdata[31:15], 1'b0, nexus_wdata[13:8], 8'h00};
            end else if (link_pending) begin
                nexus_addr <= {link_target, 4'd0};
            end else if (decrement_pending) begin
                nexus_addr <= decrement_index;
            end else begin
                nexus_addr <= admit_index;
            end
        end else if (nexus_state == NEXUS_MODIFY) begin
            if (job_kind == JOB_DECREMENT) begin
                // a count cleared by a register write stays at 0
                nexus_addr <= decrement_index;
                nexus_mem_wdata <= {nexus_row[31:6], row_count - 6'(row_count != '0)};
            end else begin
                nexus_addr <= admit_index;
                nexus_mem_wdata <= {nexus_row[31:6], row_count + 1'b1};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (task_link_request) begin
            link_target <= queue_c_row[55:52];
        end
        if (task_decrement) begin
            decrement_index <= task_decrement_index;
        end
        if (admit_request) begin
            admit_index <= admit_request_index;
        end
    end

    // command intake
    typedef enum logic [2:0] {
        COMMAND_IDLE,
        COMMAND_ADMIT,
        COMMAND_ALLOCATE,
        COMMAND_BEAT,
        COMMAND_ACCEPT
    } command_state_t;

    command_state_t command_state;
    logic           command_new_task;
    logic           command_abort;
    logic [3:0]     command_target;
    logic [3:0]     command_lun;
    logic [1:0]     command_attr;
    logic           command_read;
    logic [31:0]    command_pointer;
    logic           intake_open;
    logic           intake_started;
    logic           intake_new_task;
    logic           intake_holds_new_task;
    logic           reset_active;
    logic           bus_reset_pending;
    logic [3:0]     waiting_opcode;

    // task engine's use of the shared ports
    logic task_c_use;
    logic task_ab_use;

    assign task_c_use = task_c_read || task_c_writeback;
    assign task_ab_use = task_read_a || task_read_b;
    assign waiting_opcode = command_beat[63:60];
    // From a protocol error or bus reset until every task has ended with 04h,
    // only NEW TASK waits. The channel takes nothing before its first bus reset.
    assign intake_open = enable && sweep_done && intake_started;
    assign intake_new_task = bus_ready && !reset_active && !bus_reset_pending;
    assign command_holds_tag = command_new_task
                               && (command_state == COMMAND_BEAT || command_state == COMMAND_ACCEPT);
    assign intake_holds_new_task = command_state == COMMAND_ADMIT || command_state == COMMAND_ALLOCATE
                                   || command_holds_tag;

    always_comb begin
        command_admit = 1'b0;
        beat_taken = 1'b0;
        command_c_write = 1'b0;
        command_a_write = 1'b0;
        command_b_write = 1'b0;
        command_message_load = 1'b0;
        command_allocate = 1'b0;
        select_push = 1'b0;
        abort_push = 1'b0;
        admit_request = 1'b0;
        admit_request_index = command_beat[59:52];

        case (command_state)
            COMMAND_IDLE: begin
                if (command_waiting && intake_open) begin
                    if (waiting_opcode == OPCODE_NEW_TASK) begin
                        admit_request = intake_new_task && next_free_valid && !depth_blocked && !select_count[4];
                    end else if (waiting_opcode == OPCODE_ABORT) begin
                        command_admit = !abort_count[2];
                    end else begin
                        command_admit = 1'b1;
                    end
                end
            end

            COMMAND_ALLOCATE: begin
                command_allocate = !task_free;
                command_admit = !task_free;
            end

            COMMAND_BEAT: begin
                if (beat_valid) begin
                    case (beat_index)
                        2'd0: begin
                            beat_taken = !(command_abort && task_probe);
                            abort_push = command_abort && !task_probe && !probe_free;
                        end
                        2'd1: begin
                            beat_taken = !(command_new_task && task_c_use);
                            command_c_write = command_new_task && !task_c_use;
                        end
                        2'd2: begin
                            beat_taken = !(command_new_task && task_ab_use);
                            command_a_write = command_new_task && !task_ab_use;
                        end
                        default: begin
                            beat_taken = !(command_new_task && task_ab_use);
                            command_b_write = command_new_task && !task_ab_use;
                        end
                    endcase
                end
            end

            COMMAND_ACCEPT: begin
                command_message_load = !task_message_load && message_free;
                select_push = command_message_load;
            end

            default: begin
            end
        endcase
    end

    assign select_push_tag = command_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_state <= COMMAND_IDLE;
            command_new_task <= 1'b0;
            command_abort <= 1'b0;
            intake_started <= 1'b0;
        end else begin
            if (!enable) begin
                intake_started <= 1'b0;
            end else if (bus_ready) begin
                intake_started <= 1'b1;
            end

            case (command_state)
                COMMAND_IDLE: begin
                    if (admit_request) begin
                        command_state <= COMMAND_ADMIT;
                    end else if (command_admit) begin
                        command_state <= COMMAND_BEAT;
                        command_new_task <= 1'b0;
                        command_abort <= waiting_opcode == OPCODE_ABORT;
                    end
                end

                COMMAND_ADMIT: begin
                    if (admit_ok) begin
                        command_state <= COMMAND_ALLOCATE;
                    end else if (admit_fail) begin
                        command_state <= COMMAND_IDLE;
                    end
                end

                COMMAND_ALLOCATE: begin
                    if (command_allocate) begin
                        command_state <= COMMAND_BEAT;
                        command_new_task <= 1'b1;
                        command_abort <= 1'b0;
                    end
                end

                COMMAND_BEAT: begin
                    if (beat_taken && beat_index == 2'd3) begin
                        command_state <= command_new_task ? COMMAND_ACCEPT : COMMAND_IDLE;
                    end
                end

                COMMAND_ACCEPT: begin
                    if (command_message_load) begin
                        command_state <= COMMAND_IDLE;
                    end
                end

                default: begin
                    command_state <= COMMAND_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (command_allocate) begin
            command_tag <= next_free_tag;
        end
        if (command_state == COMMAND_BEAT && beat_valid && beat_index == 2'd0) begin
            command_target <= command_beat[59:56];
            command_lun <= command_beat[55:52];
            command_attr <= command_beat[51:50];
            command_read <= command_beat[49];
            command_pointer <= command_beat[31:0];
        end
    end

    // event capture
    // Eight entries keep the credit loop's L_Q limit open at offsets up to 32
    // with two L_Qs waiting, so a run of long data IUs never waits for an ACK.
    localparam int LQ_DEPTH = 8;

    logic        lq_pending;
    logic        lq_lost;
    logic [3:0]  lq_count;
    logic [3:0]  lq_count_kept;
    logic [3:0]  lq_count_next;
    logic        lq_arrival_malformed;
    logic [LQ_DEPTH-1:0] lq_queue_status;
    logic [LQ_DEPTH-1:0] lq_queue_malformed;
    logic [7:0]  lq_queue_tag [LQ_DEPTH];
    logic [3:0]  lq_queue_target [LQ_DEPTH];
    logic [15:0] lq_queue_bytes [LQ_DEPTH];
    logic [LQ_DEPTH-1:0] status_queue_pending;
    logic [LQ_DEPTH-1:0] status_queue_ok;
    logic [7:0]  status_queue_code [LQ_DEPTH];
    logic [7:0]  lq_tag_held;
    logic [3:0]  lq_target_held;
    logic [3:0]  lq_target_taken;
    logic        status_pending;
    logic [7:0]  status_code_held;
    logic        status_ok_held;
    logic        status_for_next;
    logic        data_done_pending;
    logic [1:0]  data_errors_held;
    logic        disconnect_pending;
    logic        lq_take;
    logic        events_clear;
    logic [7:0]  lq_tag_taken;
    logic        lq_status_taken;
    logic [15:0] lq_bytes;

    // L_Q queue
    // The target may send further L_Qs, each with its status IU, while the
    // task engine waits on one, so they wait here in order of arrival with
    // the head in entry 0. The deframer keeps those that find fewer than three
    // free entries in its store and replays them as room frees. An L_Q that
    // still finds the queue full is dropped, and every L_Q after it is refused
    // as malformed until the bus reset.
    assign lq_pending = lq_count != '0;
    assign lq_count_kept = events_clear ? 4'd0 : lq_count - {3'd0, lq_take};
    assign lq_count_next = lq_count_kept + {3'd0, lq_valid && lq_count_kept != 4'(LQ_DEPTH)};
    assign lq_room = 4'(LQ_DEPTH) - lq_count;

    // a status IU belongs to the youngest L_Q, in the queue if it still waits
    assign status_for_next = lq_count_kept != '0;

    assign lq_arrival_malformed = !lq_crc_ok
                                  || !(lq_type == LQ_DATA || lq_type == LQ_STATUS)
                                  || (lq_type == LQ_DATA && (lq_length[23:16] != '0 || lq_length[15:0] == '0));

    // An L_Q may still wait here after its target has disconnected and
    // another has reselected, so it keeps the target it came from.
    assign lq_tag_held = lq_queue_tag[0];
    assign lq_target_held = lq_queue_target[0];

    always_ff @(posedge clk) begin
        for (int i = 0; i < LQ_DEPTH; i++) begin
            if (lq_take && i < LQ_DEPTH - 1) begin
                lq_queue_status[i] <= lq_queue_status[i + 1];
                lq_queue_malformed[i] <= lq_queue_malformed[i + 1];
                lq_queue_tag[i] <= lq_queue_tag[i + 1];
                lq_queue_target[i] <= lq_queue_target[i + 1];
                lq_queue_bytes[i] <= lq_queue_bytes[i + 1];
                status_queue_pending[i] <= status_queue_pending[i + 1];
                status_queue_ok[i] <= status_queue_ok[i + 1];
                status_queue_code[i] <= status_queue_code[i + 1];
            end
            if (lq_valid && lq_count_kept == 4'(i)) begin
                lq_queue_status[i] <= lq_type == LQ_STATUS;
                lq_queue_malformed[i] <= lq_arrival_malformed;
                lq_queue_tag[i] <= lq_tag;
                lq_queue_target[i] <= lq_target;
                lq_queue_bytes[i] <= lq_length[15:0];
                status_queue_pending[i] <= 1'b0;
            end
            if (status_valid && status_for_next && lq_count_kept == 4'(i + 1)) begin
                status_queue_pending[i] <= 1'b1;
                status_queue_ok[i] <= status_ok;
                status_queue_code[i] <= status_code;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (lq_take) begin
            lq_tag_taken <= lq_queue_tag[0];
            lq_target_taken <= lq_queue_target[0];
            lq_status_taken <= lq_queue_status[0];
            lq_bytes <= lq_queue_bytes[0];
        end
        if (status_valid && !status_for_next) begin
            status_code_held <= status_code;
            status_ok_held <= status_ok;
        end else if (lq_take) begin
            status_code_held <= status_queue_code[0];
            status_ok_held <= status_queue_ok[0];
        end
        if (data_in_done) begin
            data_errors_held <= {data_in_parity_error, data_in_crc_error};
        end
    end

    // task engine
    typedef enum logic [4:0] {
        TASK_IDLE,
        TASK_LQ_LOOKUP,
        TASK_RELOAD_WAIT,
        TASK_RELOAD_CAPTURE,
        TASK_RELOAD_CHECK,
        TASK_LQ_CHECK,
        TASK_IN_MESSAGE,
        TASK_IN_DATA,
        TASK_OUT_START,
        TASK_OUT_HANDSHAKE,
        TASK_OUT_MESSAGE,
        TASK_STATUS,
        TASK_COMPLETE_LOOKUP,
        TASK_COMPLETE_DROP,
        TASK_COMPLETE_MESSAGE,
        TASK_FRAME_PROBE,
        TASK_FRAME_READ_B,
        TASK_FRAME_WAIT,
        TASK_FRAME_CAPTURE,
        TASK_FRAME_HANDOFF,
        TASK_FRAME_SELECT,
        TASK_RESET_START,
        TASK_RESET_PROBE,
        TASK_RESET_CHECK,
        TASK_RESET_WAIT,
        TASK_RESET_CAPTURE,
        TASK_RESET_COMPLETE,
        TASK_RESET_NEXT,
        TASK_ERROR
    } task_state_t;

    task_state_t task_state;
    task_state_t task_next;

    logic [63:0] queue_ab_row;
    logic [63:0] cdb_low;
    logic [7:0]  frame_tag;
    logic        frame_abort;
    logic        frame_cancel;
    logic        frame_withdraw;
    logic        withdraw;
    logic        frame_held;
    logic        frame_taken;
    logic [7:0]  sweep_tag;
    logic [7:0]  complete_tag;
    logic [3:0]  complete_target;
    logic [3:0]  complete_lun;
    logic [19:0] complete_residual;
    logic [7:0]  complete_status;
    logic [7:0]  complete_code;
    logic        complete_in_reset;

    // completion set up by the state that ends a task
    logic        complete_start;
    logic [7:0]  complete_start_tag;
    logic [3:0]  complete_start_target;
    logic [3:0]  complete_start_lun;
    logic [19:0] complete_start_residual;
    logic [7:0]  complete_start_status;
    logic [7:0]  complete_start_code;

    logic        reply;
    logic        reply_accept;
    logic        protocol_fault;
    logic        out_iu_start;
    logic        frame_start;
    logic        frame_pick_abort;
    logic        lq_malformed;
    logic        lq_fits;
    logic        lq_row_fits;
    logic        row_too_long;
    logic        data_done;
    logic [1:0]  data_errors;
    logic        in_select_queue;
    logic        connection_lost;

    // TRANSFER IN messages whose bursts the read side has not started, held
    // within the four places of its release queue
    localparam logic [2:0] RELEASES = 3'd4;

    logic        transfer_in_sent;
    logic [2:0]  releases_ahead;
    logic [2:0]  releases_ahead_next;
    logic        release_room;

    assign releases_ahead_next = releases_ahead + 3'(transfer_in_sent) - 3'(in_burst_started);

    assign lq_malformed = lq_queue_malformed[0] || lq_lost;
    assign lq_fits = 20'(lq_bytes) <= active_remaining;
    assign lq_row_fits = 20'(lq_bytes) <= queue_c_row[51:32];
    assign data_done = data_done_pending || data_in_done;
    assign data_errors = data_in_done ? {data_in_parity_error, data_in_crc_error} : data_errors_held;
    assign frame_pick_abort = abort_count != '0;
    assign connection_lost = event_drop || bus_reset_pending;

    // a tag that waits in the selection queue has not reached its target
    always_comb begin
        in_select_queue = 1'b0;
        for (int i = 0; i < 16; i++) begin
            if (5'(4'(4'(i) - select_head)) < select_count && select_queue[i] == abort_head_tag) begin
                in_select_queue = 1'b1;
            end
        end
    end

    always_comb begin
        task_next = task_state;
        task_c_read = 1'b0;
        task_c_writeback = 1'b0;
        task_c_addr = lq_tag_taken;
        task_read_a = 1'b0;
        task_read_b = 1'b0;
        task_message_load = 1'b0;
        transfer_in_sent = 1'b0;
        task_message = {MESSAGE_COMPLETE, complete_tag, complete_residual, complete_status, complete_code, 16'd0};
        task_free = 1'b0;
        task_abort_set = 1'b0;
        task_abort_clear = 1'b0;
        task_bitmap_tag = complete_tag;
        task_probe = 1'b0;
        task_probe_tag = lq_tag_held;
        task_decrement = 1'b0;
        task_decrement_index = {complete_target, complete_lun};
        task_link_request = 1'b0;
        select_pop = 1'b0;
        abort_pop = 1'b0;
        queues_clear = 1'b0;
        abort_drop = 1'b0;
        abort_drop_tag = complete_tag;
        cache_lookup = 1'b0;
        cache_lookup_target = lq_target_held;
        cache_lookup_tag = lq_tag_held;
        cache_activate = 1'b0;
        cache_invalidate_hit = 1'b0;
        cache_install = 1'b0;
        cache_install_target = queue_c_row[55:52];
        cache_install_tag = lq_tag_taken;
        cache_install_lun = queue_c_row[59:56];
        cache_install_read = queue_c_row[62];
        cache_install_pointer = queue_c_row[31:0];
        cache_install_remaining = queue_c_row[51:32];
        cache_install_errors = queue_c_row[61:60];
        cache_advance = 1'b0;
        cache_advance_length = lq_bytes;
        cache_add_errors = 1'b0;
        cache_new_errors = data_errors;
        cache_deactivate = 1'b0;
        cache_invalidate_all = 1'b0;
        reply = 1'b0;
        reply_accept = 1'b0;
        protocol_fault = 1'b0;
        withdraw = 1'b0;
        out_iu_start = 1'b0;
        frame_start = 1'b0;
        lq_take = 1'b0;
        events_clear = 1'b0;
        complete_start = 1'b0;
        complete_start_tag = frame_tag;
        complete_start_target = queue_c_row[55:52];
        complete_start_lun = queue_c_row[59:56];
        complete_start_residual = queue_c_row[51:32];
        complete_start_status = 8'd0;
        complete_start_code = CODE_TIMEOUT;

        case (task_state)
            TASK_IDLE: begin
                if (bus_reset_pending) begin
                    // The L_Qs still waiting are dropped here, and the data
                    // path drops their IUs with them (lq_reply_clear).

                    // write back the active context so its residual is current
                    events_clear = 1'b1;
                    task_c_writeback = active_valid;
                    task_c_addr = active_tag;
                    cache_invalidate_all = 1'b1;
                    task_next = TASK_RESET_START;
                end else if (lq_pending) begin
                    // L_Qs that came before a disconnect are taken before its
                    // write-back, which then saves the last of their contexts.
                    lq_take = 1'b1;
                    if (lq_malformed) begin
                        reply = 1'b1;
                        protocol_fault = 1'b1;
                        task_next = TASK_ERROR;
                    end else begin
                        cache_lookup = 1'b1;
                        task_probe = 1'b1;
                        // a change of task saves the one before
                        if (active_valid && active_tag != lq_tag_held) begin
                            task_c_writeback = 1'b1;
                            task_c_addr = active_tag;
                            cache_deactivate = 1'b1;
                        end
                        task_next = TASK_LQ_LOOKUP;
                    end
                end else if (store_busy) begin
                    // L_Qs still in the store come before a disconnect's
                    // write-back and before any new selection
                end else if (disconnect_pending) begin
                    task_c_writeback = active_valid;
                    task_c_addr = active_tag;
                    cache_deactivate = 1'b1;
                end else if (frame_allowed && !event_disconnect && (frame_pick_abort || select_count != '0)) begin
                    // The sequencer is idle in the cycle of the disconnect
                    // event, so framing waits a cycle for the write-back.
                    frame_start = 1'b1;
                    task_probe = 1'b1;
                    task_probe_tag = frame_pick_abort ? abort_head_tag : select_head_tag;
                    task_next = TASK_FRAME_PROBE;
                end
            end

            // L_Q of type data or status
            TASK_LQ_LOOKUP: begin
                if (cache_hit) begin
                    cache_activate = 1'b1;
                    task_next = TASK_LQ_CHECK;
                end else if (!probe_in_use) begin
                    reply = 1'b1;
                    protocol_fault = 1'b1;
                    task_next = TASK_ERROR;
                end else begin
                    task_c_read = 1'b1;
                    task_next = TASK_RELOAD_WAIT;
                end
            end

            TASK_RELOAD_WAIT: begin
                task_next = TASK_RELOAD_CAPTURE;
            end

            TASK_RELOAD_CAPTURE: begin
                task_next = TASK_RELOAD_CHECK;
            end

            TASK_RELOAD_CHECK: begin
                if (queue_c_row[55:52] != lq_target_taken) begin
                    reply = 1'b1;
                    protocol_fault = 1'b1;
                    task_next = TASK_ERROR;
                end else begin
                    // A data L_Q is answered here from the row, a cycle sooner.
                    // An IU longer than the task is faulted in the next state,
                    // to keep the compare off task_next. A status L_Q still
                    // passes LQ_CHECK, so its entry is stored before it is
                    // dropped.
                    cache_install = 1'b1;
                    reply = !lq_status_taken;
                    reply_accept = queue_c_row[62] && lq_row_fits;
                    if (lq_status_taken) begin
                        task_next = TASK_LQ_CHECK;
                    end else if (queue_c_row[62]) begin
                        task_next = TASK_IN_MESSAGE;
                    end else begin
                        task_next = TASK_OUT_START;
                    end
                end
            end

            // A status L_Q gets no answer, because the deframer takes an answer
            // that comes after the next L_Q as that one's.
            TASK_LQ_CHECK: begin
                reply = !lq_status_taken;
                if (lq_status_taken) begin
                    task_next = TASK_STATUS;
                end else if (!lq_fits) begin
                    protocol_fault = 1'b1;
                    task_next = TASK_ERROR;
                end else if (active_read) begin
                    reply_accept = 1'b1;
                    task_next = TASK_IN_MESSAGE;
                end else begin
                    task_next = TASK_OUT_START;
                end
            end

            TASK_IN_MESSAGE: begin
                task_message = {MESSAGE_TRANSFER_IN, active_tag, 4'd0, lq_bytes, active_pointer};
                if (row_too_long) begin
                    protocol_fault = 1'b1;
                    task_next = TASK_ERROR;
                end else if (message_free && release_room) begin
                    task_message_load = 1'b1;
                    transfer_in_sent = 1'b1;
                    cache_advance = 1'b1;
                    task_next = TASK_IN_DATA;
                end
            end

            TASK_IN_DATA: begin
                if (data_done) begin
                    cache_add_errors = data_errors != '0;
                    task_next = TASK_IDLE;
                end else if (bus_reset_pending) begin
                    task_next = TASK_IDLE;
                end
            end

            TASK_OUT_START: begin
                if (row_too_long) begin
                    protocol_fault = 1'b1;
                    task_next = TASK_ERROR;
                end else if (bus_reset_pending) begin
                    task_next = TASK_IDLE;
                end else if (store_blocked) begin
                    // The store keeps L_Qs that came after this write's L_Q
                    // and can't move them, so the target never sent the data.
                    protocol_fault = 1'b1;
                    task_next = TASK_ERROR;
                end else if (out_burst_idle && !store_busy) begin
                    out_iu_start = 1'b1;
                    task_next = TASK_OUT_HANDSHAKE;
                end
            end

            TASK_OUT_HANDSHAKE: begin
                if (out_iu_valid && out_iu_ready) begin
                    task_next = TASK_OUT_MESSAGE;
                end else if (bus_reset_pending) begin
                    task_next = TASK_IDLE;
                end
            end

            // the data path expects these words now, so the message is sent
            // even if the bus resets meanwhile
            TASK_OUT_MESSAGE: begin
                task_message = {MESSAGE_TRANSFER_OUT, active_tag, 4'd0, lq_bytes, active_pointer};
                if (message_free) begin
                    task_message_load = 1'b1;
                    cache_advance = 1'b1;
                    task_next = TASK_IDLE;
                end
            end

            TASK_STATUS: begin
                if (status_pending) begin
                    if (!status_ok_held) begin
                        protocol_fault = 1'b1;
                        task_next = TASK_ERROR;
                    end else begin
                        complete_start = 1'b1;
                        complete_start_tag = active_tag;
                        complete_start_target = active_target;
                        complete_start_lun = active_lun;
                        complete_start_residual = active_remaining;
                        complete_start_status = probe_aborted ? 8'd0 : status_code_held;
                        complete_start_code = {4'd0, probe_aborted, 1'b0, active_errors[1], active_errors[0]};
                        // The cache still points at the task of this L_Q, so its
                        // entry is dropped at once, which keeps a run of status
                        // IUs from falling behind the bus.
                        cache_invalidate_hit = 1'b1;
                        task_next = TASK_COMPLETE_MESSAGE;
                    end
                end else if (bus_reset_pending) begin
                    task_next = TASK_IDLE;
                end
            end

            // completion of one task
            TASK_COMPLETE_LOOKUP: begin
                cache_lookup = 1'b1;
                cache_lookup_target = complete_target;
                cache_lookup_tag = complete_tag;
                task_next = TASK_COMPLETE_DROP;
            end

            TASK_COMPLETE_DROP: begin
                cache_invalidate_hit = 1'b1;
                task_next = TASK_COMPLETE_MESSAGE;
            end

            TASK_COMPLETE_MESSAGE: begin
                if (message_free && !decrement_pending) begin
                    task_message_load = 1'b1;
                    task_free = 1'b1;
                    task_abort_clear = 1'b1;
                    abort_drop = 1'b1;
                    task_decrement = 1'b1;
                    task_next = complete_in_reset ? TASK_RESET_NEXT : TASK_IDLE;
                end
            end

            // command framing
            TASK_FRAME_PROBE: begin
                task_c_addr = frame_tag;
                if (connection_lost) begin
                    task_next = TASK_IDLE;
                end else if (frame_abort) begin
                    if (!abort_live[abort_head] || !probe_in_use || probe_aborted) begin
                        abort_pop = 1'b1;
                        task_next = TASK_IDLE;
                    end else if (in_select_queue) begin
                        // never sent, so it ends when it reaches the head
                        task_abort_set = 1'b1;
                        task_bitmap_tag = frame_tag;
                        abort_pop = 1'b1;
                        task_next = TASK_IDLE;
                    end else begin
                        task_c_read = 1'b1;
                        task_next = TASK_FRAME_READ_B;
                    end
                end else begin
                    task_c_read = 1'b1;
                    task_read_a = !probe_aborted;
                    task_next = TASK_FRAME_READ_B;
                end
            end

            TASK_FRAME_READ_B: begin
                task_read_b = !frame_abort && !frame_cancel;
                task_next = connection_lost ? TASK_IDLE : TASK_FRAME_WAIT;
            end

            TASK_FRAME_WAIT: begin
                task_next = connection_lost ? TASK_IDLE : TASK_FRAME_CAPTURE;
            end

            TASK_FRAME_CAPTURE: begin
                if (connection_lost) begin
                    task_next = TASK_IDLE;
                end else if (frame_cancel) begin
                    complete_start = 1'b1;
                    complete_start_code = CODE_ABORTED;
                    select_pop = 1'b1;
                    task_next = TASK_COMPLETE_LOOKUP;
                end else begin
                    task_link_request = 1'b1;
                    task_next = TASK_FRAME_HANDOFF;
                end
            end

            // A command whose ABORT came after it was framed goes back to the
            // selection queue unsent, and the abort ends it from there.
            TASK_FRAME_HANDOFF: begin
                if (connection_lost) begin
                    task_next = TASK_IDLE;
                end else if (frame_withdraw && !frame_abort) begin
                    withdraw = 1'b1;
                    task_next = TASK_IDLE;
                end else if ((frame_taken || (frame_cmd_valid && frame_cmd_ready)) && pending_ready) begin
                    task_next = TASK_FRAME_SELECT;
                end
            end

            TASK_FRAME_SELECT: begin
                if (event_sel_done) begin
                    if (frame_abort) begin
                        task_abort_set = 1'b1;
                        task_bitmap_tag = frame_tag;
                        abort_pop = 1'b1;
                    end else begin
                        cache_install = 1'b1;
                        cache_install_tag = frame_tag;
                        cache_install_errors = 2'b00;
                        select_pop = 1'b1;
                    end
                    task_next = TASK_IDLE;
                end else if (event_sel_timeout && frame_abort) begin
                    // The target may still hold the task, so only a bus
                    // reset can end it safely.
                    abort_pop = 1'b1;
                    protocol_fault = 1'b1;
                    task_next = TASK_ERROR;
                end else if (event_sel_timeout) begin
                    complete_start = 1'b1;
                    select_pop = 1'b1;
                    task_next = TASK_COMPLETE_LOOKUP;
                end else if (connection_lost) begin
                    task_next = TASK_IDLE;
                end else if (frame_withdraw && !frame_abort && !select_request && frame_allowed) begin
                    // The request fell a cycle ago and the sequencer is still
                    // idle, so it has not begun to arbitrate for this command.
                    withdraw = 1'b1;
                    task_next = TASK_IDLE;
                end
            end

            // every task ends after a bus reset
            // A NEW TASK that the intake admitted before the reset is let
            // finish first, so that it is in use when the sweep passes its
            // tag and no longer enters the selection queue after the clear.
            TASK_RESET_START: begin
                if (!intake_holds_new_task) begin
                    queues_clear = 1'b1;
                    task_next = TASK_RESET_PROBE;
                end
            end

            TASK_RESET_PROBE: begin
                task_probe = 1'b1;
                task_probe_tag = sweep_tag;
                task_next = TASK_RESET_CHECK;
            end

            TASK_RESET_CHECK: begin
                task_c_addr = sweep_tag;
                if (probe_in_use) begin
                    task_c_read = 1'b1;
                    task_next = TASK_RESET_WAIT;
                end else begin
                    task_next = TASK_RESET_NEXT;
                end
            end

            TASK_RESET_WAIT: begin
                task_next = TASK_RESET_CAPTURE;
            end

            TASK_RESET_CAPTURE: begin
                task_next = TASK_RESET_COMPLETE;
            end

            TASK_RESET_COMPLETE: begin
                complete_start = 1'b1;
                complete_start_tag = sweep_tag;
                complete_start_code = CODE_BUS_RESET;
                task_next = TASK_COMPLETE_MESSAGE;
            end

            TASK_RESET_NEXT: begin
                task_next = sweep_tag == 8'hFF ? TASK_IDLE : TASK_RESET_PROBE;
            end

            // protocol error: wait for the bus reset
            TASK_ERROR: begin
                if (lq_pending) begin
                    lq_take = 1'b1;
                    reply = 1'b1;
                end
                if (bus_reset_pending) begin
                    task_next = TASK_IDLE;
                end
            end

            default: begin
                task_next = TASK_IDLE;
            end
        endcase
    end

    assign task_protocol_error = protocol_fault;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            task_state <= TASK_IDLE;
            lq_count <= '0;
            lq_lost <= 1'b0;
            status_pending <= 1'b0;
            data_done_pending <= 1'b0;
            disconnect_pending <= 1'b0;
            bus_reset_pending <= 1'b0;
            reset_active <= 1'b0;
            lq_reply_valid <= 1'b0;
            lq_reply_accept <= 1'b0;
            lq_reply_clear <= 1'b0;
            row_too_long <= 1'b0;
            out_iu_valid <= 1'b0;
            frame_held <= 1'b0;
            frame_taken <= 1'b0;
            frame_abort <= 1'b0;
            frame_cancel <= 1'b0;
            frame_withdraw <= 1'b0;
            frame_discard <= 1'b0;
            select_request <= 1'b0;
            complete_in_reset <= 1'b0;
            sweep_tag <= '0;
            message_valid <= 1'b0;
            releases_ahead <= '0;
            release_room <= 1'b1;
        end else begin
            task_state <= task_next;

            // events
            lq_count <= lq_count_next;
            if (events_clear) begin
                lq_lost <= 1'b0;
            end else if (lq_valid && lq_count_kept == 4'(LQ_DEPTH)) begin
                lq_lost <= 1'b1;
            end
            if (status_valid && !status_for_next) begin
                status_pending <= 1'b1;
            end else if (complete_start || events_clear) begin
                status_pending <= 1'b0;
            end else if (lq_take) begin
                status_pending <= status_queue_pending[0];
            end
            if (data_in_done && task_state != TASK_IN_DATA) begin
                data_done_pending <= 1'b1;
            end else if (lq_take || task_state == TASK_IN_DATA || events_clear) begin
                data_done_pending <= 1'b0;
            end
            if (event_disconnect) begin
                disconnect_pending <= 1'b1;
            end else if ((task_state == TASK_IDLE && !bus_reset_pending && !lq_pending && !store_busy) || events_clear) begin
                disconnect_pending <= 1'b0;
            end
            if (event_bus_reset) begin
                bus_reset_pending <= 1'b1;
            end else if (events_clear) begin
                bus_reset_pending <= 1'b0;
            end

            // reset sweep over the tags
            if (events_clear) begin
                reset_active <= 1'b1;
                sweep_tag <= '0;
            end else if (task_state == TASK_RESET_NEXT) begin
                sweep_tag <= sweep_tag + 1'b1;
                if (sweep_tag == 8'hFF) begin
                    reset_active <= 1'b0;
                end
            end
            if (complete_start) begin
                complete_in_reset <= task_state == TASK_RESET_COMPLETE;
            end

            // answers to the data path
            lq_reply_valid <= reply;
            lq_reply_accept <= reply_accept;
            lq_reply_clear <= events_clear;
            row_too_long <= task_state == TASK_RELOAD_CHECK && !lq_status_taken && !lq_row_fits;

            if (out_iu_start) begin
                out_iu_valid <= 1'b1;
            end else if (out_iu_ready || task_next == TASK_IDLE) begin
                out_iu_valid <= 1'b0;
            end

            // framing
            if (frame_start) begin
                frame_abort <= frame_pick_abort;
                frame_cancel <= 1'b0;
            end
            if (task_state == TASK_FRAME_PROBE && !frame_abort) begin
                frame_cancel <= probe_aborted;
            end
            if (frame_start) begin
                frame_withdraw <= 1'b0;
            end else if (abort_push && command_beat[47:40] == frame_tag) begin
                frame_withdraw <= 1'b1;
            end
            frame_discard <= withdraw;
            if (task_link_request) begin
                frame_held <= 1'b1;
                frame_taken <= 1'b0;
            end else if (frame_cmd_valid && frame_cmd_ready) begin
                frame_held <= 1'b0;
                frame_taken <= 1'b1;
            end
            if (task_next == TASK_IDLE || task_next == TASK_COMPLETE_LOOKUP) begin
                frame_held <= 1'b0;
                frame_taken <= 1'b0;
            end
            select_request <= task_next == TASK_FRAME_SELECT && !(frame_withdraw && !frame_abort);

            releases_ahead <= releases_ahead_next;
            release_room <= releases_ahead_next != RELEASES;

            // message register
            if (task_message_load || command_message_load) begin
                message_valid <= 1'b1;
            end else if (message_ready) begin
                message_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            frame_tag <= task_probe_tag;
        end
        if (complete_start) begin
            complete_tag <= complete_start_tag;
            complete_target <= complete_start_target;
            complete_lun <= complete_start_lun;
            complete_residual <= complete_start_residual;
            complete_status <= complete_start_status;
            complete_code <= complete_start_code;
        end
        if (out_iu_start) begin
            out_iu_length <= lq_bytes;
            out_iu_align <= active_pointer[1:0];
            out_iu_words <= 15'((17'(lq_bytes) + 17'(active_pointer[1:0]) + 17'd3) >> 2);
        end
        if (task_message_load) begin
            message_data <= task_message;
        end else if (command_message_load) begin
            message_data <= {MESSAGE_ACCEPTED, command_tag, command_target, command_lun, 12'd0, command_pointer};
        end
    end

    // frame fields; an ABORT TASK carries only tag and LUN
    assign frame_cmd_valid = frame_held && !flush;
    assign frame_cmd_tag = frame_tag;
    assign frame_cmd_lun = queue_c_row[59:56];
    assign frame_cmd_attr = frame_abort ? 2'd0 : queue_c_row[61:60];
    assign frame_cmd_tmf = frame_abort ? 8'h01 : 8'h00;
    assign frame_cmd_length = frame_abort ? 20'd0 : queue_c_row[51:32];
    assign frame_cmd_cdb = frame_abort ? 128'd0 : {queue_ab_row, cdb_low};
    assign select_target = queue_c_row[55:52];

    // queue table ports, the task engine first
    logic       c_stage0;
    logic       c_stage1;
    logic       ab_stage0;
    logic       ab_stage1;
    logic       ab_pick_b0;
    logic       ab_pick_b1;
    logic       ab_pick_row;
    logic [63:0] queue_a_row;
    logic [63:0] queue_b_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_c_en <= 1'b0;
            queue_c_write <= 1'b0;
            queue_a_en <= 1'b0;
            queue_b_en <= 1'b0;
            queue_ab_write <= 1'b0;
            c_stage0 <= 1'b0;
            c_stage1 <= 1'b0;
            ab_stage0 <= 1'b0;
            ab_stage1 <= 1'b0;
            ab_pick_b0 <= 1'b0;
            ab_pick_b1 <= 1'b0;
            ab_pick_row <= 1'b0;
        end else begin
            queue_c_en <= task_c_use || command_c_write;
            queue_c_write <= task_c_writeback || command_c_write;
            queue_a_en <= task_read_a || command_a_write;
            queue_b_en <= task_read_b || command_b_write;
            queue_ab_write <= command_a_write || command_b_write;
            c_stage0 <= task_c_read;
            c_stage1 <= c_stage0;
            ab_stage0 <= task_ab_use;
            ab_stage1 <= ab_stage0;
            ab_pick_b0 <= task_read_b;
            ab_pick_b1 <= ab_pick_b0;
            if (ab_stage1) begin
                ab_pick_row <= ab_pick_b1;
            end
        end
    end

    // Each table's read data goes straight into its own row of flops, and the
    // select follows them, because the read data arrives late in the cycle.
    assign queue_ab_row = ab_pick_row ? queue_b_row : queue_a_row;

    always_ff @(posedge clk) begin
        if (task_c_use) begin
            queue_c_addr <= task_c_addr;
        end else if (command_c_write) begin
            queue_c_addr <= command_tag;
        end
        if (task_c_writeback) begin
            queue_c_wdata <= {1'b0, active_read, active_errors, active_lun, active_target,
                              active_remaining, active_pointer};
        end else if (command_c_write) begin
            queue_c_wdata <= {1'b0, command_read, command_attr, command_lun, command_target,
                              command_beat[19:0], command_pointer};
        end
        if (task_ab_use) begin
            queue_ab_addr <= frame_tag;
        end else if (command_a_write || command_b_write) begin
            queue_ab_addr <= command_tag;
            queue_ab_wdata <= command_beat;
        end

        // capture rows beside the macros
        if (c_stage1) begin
            queue_c_row <= queue_c_rdata;
        end
        if (ab_stage1 && !ab_pick_b1) begin
            queue_a_row <= queue_a_rdata;
        end
        if (ab_stage1 && ab_pick_b1) begin
            queue_b_row <= queue_b_rdata;
        end
        if (task_state == TASK_FRAME_CAPTURE) begin
            cdb_low <= queue_ab_row;
        end
    end

endmodule
