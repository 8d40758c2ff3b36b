// Core side of the register port: decode, the configuration and error count
// registers, and the path to each channel's nexus table. A request first copies
// the held address and data into core flops, and the access is done from these
// copies in the next cycle, or by the channel's queue manager for a nexus entry.
// The acknowledge stays up until the request falls, and an access whose request
// fell on the way ends without one.

module register_file (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // crossing
    input  logic             request,
    input  logic [11:2]      address,
    input  logic             write,
    input  logic [31:0]      write_data,
    output logic             acknowledge,
    output logic [31:0]      read_data,

    // channels
    output logic [1:0]       enable,
    output logic [1:0][3:0]  own_id,
    output logic [1:0]       qas,
    output logic [1:0]       nexus_req,
    output logic             nexus_write,
    output logic [7:0]       nexus_index,
    output logic [31:0]      nexus_wdata,
    input  logic [1:0]       nexus_ack,
    input  logic [1:0][31:0] nexus_rdata,
    input  logic [1:0]       connected,
    input  logic [1:0]       bus_reset_active,
    input  logic [1:0][8:0]  tags_in_use,
    input  logic [1:0]       crc_error_event,
    input  logic [1:0]       parity_error_event,
    input  logic [1:0]       protocol_error_event
);

    localparam logic [31:0] IDENTITY = 32'h5350_4501;

    logic [11:2]           access_address;
    logic                  access_write;
    logic [31:0]           access_data;
    logic                  access;
    logic [1:0]            nexus_pending;
    logic [1:0]            nexus_answer;
    logic                  dropped;
    logic                  idle;
    logic                  capture;
    logic                  complete;
    logic                  target_nexus;
    logic                  target_channel;
    logic                  channel_index;
    logic [5:0]            register_offset;
    logic                  enable_write;
    logic [1:0]            control_write;
    logic [1:0]            error_clear;
    logic [1:0][2:0][15:0] error_count;
    logic [31:0]           register_value;

    // sequence
    assign idle = !access && nexus_pending == 2'b00 && !acknowledge;
    assign capture = idle && request;
    assign nexus_answer = nexus_pending & nexus_ack;
    assign complete = (access && !target_nexus) || nexus_answer != 2'b00;

    // A nexus access can wait out the table sweep after a core reset, which is
    // longer than a register-side reset, so it works from its own copy.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_address <= '0;
            access_write <= 1'b0;
            access_data <= '0;
        end else if (capture) begin
            access_address <= address;
            access_write <= write;
            access_data <= write_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access <= 1'b0;
            nexus_pending <= 2'b00;
            dropped <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            access <= capture;

            if (access && target_nexus) begin
                nexus_pending <= {channel_index, !channel_index};
            end else if (complete) begin
                nexus_pending <= 2'b00;
            end

            if (capture) begin
                dropped <= 1'b0;
            end else if (!request) begin
                dropped <= 1'b1;
            end

            if (complete) begin
                acknowledge <= request && !dropped;
            end else if (!request) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // decode
    assign target_nexus = access_address[11] != access_address[10];
    assign target_channel = access_address[11:10] == 2'b00 && access_address[9] != access_address[8];
    assign channel_index = target_nexus ? access_address[11] : access_address[9];
    assign register_offset = access_address[7:2];

    assign enable_write = access && access_write && access_address == 10'h001;

    always_comb begin
        control_write = 2'b00;
        error_clear = 2'b00;
        if (access && access_write && target_channel) begin
            control_write[channel_index] = register_offset == 6'd0;
            error_clear[channel_index] = register_offset == 6'd5;
        end
    end

    // nexus access
    assign nexus_write = access_write;
    assign nexus_index = access_address[9:2];
    assign nexus_wdata = access_data;

    // The request falls in the cycle of the answer, so the queue manager
    // cannot take it twice.
    assign nexus_req = nexus_pending & ~nexus_ack;

    // enable register
    logic enable_clock;

    clock_gate u_enable_gate (
        .clk(clk),
        .enable(enable_write || !rst_n),
        .test_enable(scan_en),
        .gated_clk(enable_clock)
    );

    always_ff @(posedge enable_clock or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 2'b00;
        end else begin
            enable <= access_data[1:0];
        end
    end

    // channel registers
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel

        logic       control_clock;
        logic [3:0] control_own_id;
        logic       control_qas;
        logic [2:0] error_event;

        clock_gate u_control_gate (
            .clk(clk),
            .enable(control_write[channel] || !rst_n),
            .test_enable(scan_en),
            .gated_clk(control_clock)
        );

        always_ff @(posedge control_clock or negedge rst_n) begin
            if (!rst_n) begin
                control_own_id <= 4'd7;
                control_qas <= 1'b0;
            end else begin
                control_own_id <= access_data[3:0];
                control_qas <= access_data[4];
            end
        end

        assign own_id[channel] = control_own_id;
        assign qas[channel] = control_qas;

        // error counts in register order
        assign error_event = {protocol_error_event[channel], parity_error_event[channel], crc_error_event[channel]};

        for (genvar kind = 0; kind < 3; kind++) begin : g_count

            logic [15:0] count;

            // A clear in the cycle of an event keeps that event.
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= '0;
                end else if (error_clear[channel]) begin
                    count <= {15'd0, error_event[kind]};
                end else if (error_event[kind] && count != 16'hFFFF) begin
                    count <= count + 16'd1;
                end
            end

            assign error_count[channel][kind] = count;

        end

    end

    // read
    always_comb begin
        register_value = '0;
        if (access_address == 10'h000) begin
            register_value = IDENTITY;
        end else if (access_address == 10'h001) begin
            register_value = {30'd0, enable};
        end else if (target_channel) begin
            case (register_offset)
                6'd0: register_value = {27'd0, qas[channel_index], own_id[channel_index]};
                6'd1: register_value = {15'd0, tags_in_use[channel_index], 6'd0, bus_reset_active[channel_index], connected[channel_index]};
                6'd2: register_value = {16'd0, error_count[channel_index][0]};
                6'd3: register_value = {16'd0, error_count[channel_index][1]};
                6'd4: register_value = {16'd0, error_count[channel_index][2]};
                default: register_value = '0;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (access && !target_nexus) begin
            read_data <= register_value;
        end else if (nexus_answer[0]) begin
            read_data <= nexus_rdata[0];
        end else if (nexus_answer[1]) begin
            read_data <= nexus_rdata[1];
        end
    end

endmodule
