// One word of iuCRC: the reflected CRC-32 (EDB88320h), word bit 0 first.

module crc32_step (
    input  logic [31:0] crc_in,
    input  logic [31:0] data,
    output logic [31:0] crc_out
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    function automatic logic [31:0] serial(input logic [31:0] crc, input logic [31:0] word);
        logic [31:0] remainder;
        remainder = crc;
        for (int i = 0; i < 32; i++) begin
            remainder = (remainder >> 1) ^ ({32{remainder[0] ^ word[i]}} & POLYNOMIAL);
        end
        return remainder;
    endfunction

    // mask[j][k]: input bit k reaches result bit j
    function automatic logic [31:0][31:0] masks(input logic from_data);
        logic [31:0][31:0] result;
        logic [31:0]       column;
        for (int k = 0; k < 32; k++) begin
            column = from_data ? serial(32'd0, 32'd1 << k) : serial(32'd1 << k, 32'd0);
            for (int j = 0; j < 32; j++) begin
                result[j][k] = column[j];
            end
        end
        return result;
    endfunction

    // We write each result bit as one flat XOR of the bits that reach it,
    // because synthesis built the bit-serial form as a chain twice as deep as
    // a balanced tree.
    localparam logic [31:0][31:0] CRC_MASK  = masks(1'b0);
    localparam logic [31:0][31:0] DATA_MASK = masks(1'b1);

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            crc_out[j] = ^{crc_in & CRC_MASK[j], data & DATA_MASK[j]};
        end
    end

endmodule
