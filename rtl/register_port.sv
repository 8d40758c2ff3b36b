// Register side of the csr handshake and its crossing into core_clk. An access
// raises a level request toward the core, with the address, write data and
// write flag held in registers that no reset clears. The returned acknowledge
// drops the request, loads csr_rdata and raises csr_ack, but not while hold is
// up, so the request stays pending across a core reset.

module register_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_clk,
    input  logic        hold,

    // host side
    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [11:2] csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    // core side
    output logic        core_request,
    output logic [11:2] address,
    output logic        write,
    output logic [31:0] write_data,
    input  logic        core_acknowledge,
    input  logic [31:0] read_data
);

    logic request;
    logic acknowledge;
    logic start;
    logic finish;

    // crossing
    sync_2ff u_request_sync (
        .clk(core_clk),
        .d(request),
        .q(core_request)
    );

    sync_2ff u_acknowledge_sync (
        .clk(reg_clk),
        .d(core_acknowledge),
        .q(acknowledge)
    );

    // handshake
    assign start = csr_req && !csr_ack && !request && !acknowledge;
    assign finish = request && acknowledge && !hold;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (finish) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            csr_ack <= 1'b0;
        end else if (finish) begin
            csr_ack <= 1'b1;
        end else if (!csr_req) begin
            csr_ack <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            csr_rdata <= '0;
        end else if (finish) begin
            csr_rdata <= read_data;
        end
    end

    // Held access. These keep their value through reg_rst_n, so a request that
    // the core already took still carries the data it was issued with.
    always_ff @(posedge reg_clk) begin
        if (start) begin
            address <= csr_addr;
            write <= csr_write;
            write_data <= csr_wdata;
        end
    end

endmodule
