// Constants, IU framing and random numbers shared by the scsi_engine testbench
`timescale 1ns/1ps

package scsi_bench_pkg;

  typedef bit [31:0] word_t;
  typedef bit [7:0] octet_t;
  typedef octet_t octet_queue_t[$];
  typedef word_t word_queue_t[$];

  // bus phases
  localparam bit [2:0] PHASE_DATA_OUT = 3'b000;
  localparam bit [2:0] PHASE_DATA_IN  = 3'b001;

  // L_Q types
  localparam octet_t LQ_COMMAND = 8'h01;
  localparam octet_t LQ_DATA    = 8'h02;
  localparam octet_t LQ_STATUS  = 8'h03;

  // completion messages
  localparam int MESSAGE_ACCEPTED     = 1;
  localparam int MESSAGE_TRANSFER_OUT = 2;
  localparam int MESSAGE_TRANSFER_IN  = 3;
  localparam int MESSAGE_COMPLETE     = 4;

  // completion codes
  localparam octet_t CODE_CRC       = 8'h01;
  localparam octet_t CODE_PARITY    = 8'h02;
  localparam octet_t CODE_BUS_RESET = 8'h04;
  localparam octet_t CODE_ABORTED   = 8'h08;
  localparam octet_t CODE_SELECTION = 8'h10;

  // commands
  localparam bit [3:0] OPCODE_NEW_TASK = 4'd1;
  localparam bit [3:0] OPCODE_ABORT    = 4'd2;

  // registers
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_ENABLE     = 12'h004;
  localparam bit [11:0] REG_CONTROL    = 12'h100;
  localparam bit [11:0] REG_STATUS     = 12'h104;
  localparam bit [11:0] REG_CRC_ERR    = 12'h108;
  localparam bit [11:0] REG_PAR_ERR    = 12'h10C;
  localparam bit [11:0] REG_PROT_ERR   = 12'h110;
  localparam bit [11:0] REG_ERR_CLEAR  = 12'h114;
  localparam bit [11:0] REG_NEXUS      = 12'h400;
  localparam word_t     ID_VALUE       = 32'h53504501;

  function automatic bit [11:0] channel_register(int channel, bit [11:0] offset);
    return offset + 12'h100 * channel;
  endfunction

  function automatic bit [11:0] nexus_address(int channel, int index);
    return REG_NEXUS + 12'h400 * channel + 12'(4 * index);
  endfunction

  // reflected CRC-32, one byte least significant bit first
  function automatic word_t crc_step(word_t crc, octet_t data);
    crc ^= word_t'(data);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic word_t iu_crc(octet_queue_t bytes);
    word_t crc = '1;
    foreach (bytes[i]) crc = crc_step(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic bit [3:0] odd_parity(word_t data);
    bit [3:0] parity;
    for (int lane = 0; lane < 4; lane++) parity[lane] = ~^data[8*lane +: 8];
    return parity;
  endfunction

  // bytes in wire order, zero pad, CRC word last
  function automatic word_queue_t frame_iu(octet_queue_t bytes);
    word_queue_t words;
    octet_queue_t padded = bytes;
    while (padded.size() % 4 != 0) padded.push_back(8'h00);
    for (int index = 0; index < padded.size(); index += 4)
      words.push_back({padded[index+3], padded[index+2], padded[index+1], padded[index]});
    words.push_back(iu_crc(padded));
    return words;
  endfunction

  function automatic octet_queue_t lq_bytes(octet_t kind, octet_t tag, bit [3:0] lun, int length);
    octet_queue_t bytes;
    for (int index = 0; index < 16; index++) bytes.push_back(8'h00);
    bytes[0] = kind;
    bytes[3] = tag;
    bytes[5] = octet_t'(lun);
    bytes[13] = octet_t'(length >> 16);
    bytes[14] = octet_t'(length >> 8);
    bytes[15] = octet_t'(length);
    return bytes;
  endfunction

  function automatic word_queue_t lq_words(octet_t kind, octet_t tag, bit [3:0] lun, int length);
    return frame_iu(lq_bytes(kind, tag, lun, length));
  endfunction

  function automatic word_queue_t status_words(octet_t status);
    octet_queue_t bytes;
    for (int index = 0; index < 8; index++) bytes.push_back(8'h00);
    bytes[3] = status;
    return frame_iu(bytes);
  endfunction

  // 32-bit mixer for data patterns
  function automatic word_t mix(word_t value);
    value ^= value >> 16;
    value *= 32'h7FEB352D;
    value ^= value >> 15;
    value *= 32'h846CA68B;
    value ^= value >> 16;
    return value;
  endfunction

  // host memory seen by the write stream
  function automatic octet_t host_byte(int seed, int channel, word_t address);
    return octet_t'(mix(address ^ mix(word_t'(seed) * 32'h9E3779B9 + word_t'(channel))) >> 8);
  endfunction

  // bytes a target returns for a read task, by offset within the task
  function automatic octet_t read_byte(int seed, int channel, int serial, int offset);
    return octet_t'(mix(word_t'(offset) ^ mix(word_t'(serial) * 32'h85EBCA6B ^ word_t'(seed) ^
                                              (word_t'(channel) << 28))) >> 16);
  endfunction

  // failures from every checker
  int error_count = 0;
  int error_limit = 40;

  function automatic void bench_error(string message);
    error_count++;
    $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count == 1) void'($value$plusargs("error_limit=%d", error_limit));
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $fatal(1, "testbench stopped");
    end
  endfunction

  class bench_random;
    local bit [63:0] state;

    function new(int seed, int stream);
      state = {mix(word_t'(seed)), mix(word_t'(stream) ^ 32'hA5A5F00D)} | 64'h1;
    endfunction

    function word_t next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % word_t'(high - low + 1));
    endfunction

    function bit chance(int permille);
      return range(0, 999) < permille;
    endfunction
  endclass

endpackage
