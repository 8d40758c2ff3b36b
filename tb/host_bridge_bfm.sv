// Host bridge of one channel: command, completion, write and read streams
`timescale 1ns/1ps

module host_bridge_bfm #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [63:0] cmd_data = '0,
  output logic        cmd_valid = 0,
  input  logic        cmd_ready,
  input  logic [63:0] cpl_data,
  input  logic        cpl_valid,
  output logic        cpl_ready = 0,
  output logic [31:0] wr_data = '0,
  output logic        wr_valid = 0,
  input  logic        wr_ready,
  input  logic [31:0] rd_data,
  input  logic        rd_valid,
  output logic        rd_ready = 0
);

  import scsi_bench_pkg::*;
  import channel_model_pkg::*;

  typedef struct {
    word_t      value;
    bit         loose;
    bit         exact;
    task_record record;
    int    tag;
    int    index;
  } read_word_t;

  channel_model model;
  bench_random  random;
  bit           running = 0;
  bit           trace = 0;
  longint       cycle = 0;

  host_command  command;
  int           beat = 0;
  int           beat_wait = 0;
  bit           command_moving = 0;
  word_t        write_words[$];
  bit           write_moving = 0;
  read_word_t   read_words[$];
  int           write_bursts = 0;
  int           read_bursts = 0;
  int           messages = 0;

  function automatic void clear();
    command = null;
    beat = 0;
    beat_wait = 0;
    command_moving = 0;
    write_words.delete();
    write_moving = 0;
    read_words.delete();
  endfunction

  function automatic void take_message(bit [63:0] value);
    task_record record;
    word_t words[$];
    int kind = int'(value[63:60]);
    int length = int'(value[51:32]);
    word_t pointer = value[31:0];
    messages++;
    if (trace) $display("%0.1f ns channel %0d completion %h", $realtime, CHANNEL, value);
    if (kind == MESSAGE_TRANSFER_OUT || kind == MESSAGE_TRANSFER_IN)
      record = model.host_by_tag[value[59:52]];
    if (kind == MESSAGE_TRANSFER_OUT && write_words.size() > int'(write_moving))
      bench_error($sformatf("channel %0d: TRANSFER OUT %h before the last burst was taken (%0d words left)",
                            CHANNEL, value, write_words.size()));
    model.host_message(value);
    if (record == null) return;
    if (kind == MESSAGE_TRANSFER_OUT) begin
      model.write_burst(record, length, pointer, write_words);
      write_bursts++;
    end else if (kind == MESSAGE_TRANSFER_IN) begin
      bit loose = record.stale;
      if (record.cut_bytes >= 0) begin
        int count = (int'(pointer % 4) + length + 3) / 4;
        model.read_burst(record, record.cut_bytes, pointer, words);
        while (words.size() < count) words.push_back(0);
      end else begin
        model.read_burst(record, length, pointer, words);
      end
      foreach (words[index]) begin
        read_word_t item;
        item.value = words[index];
        item.loose = loose;
        item.exact = record.cut_bytes >= 0;
        item.record = record;
        item.tag = int'(value[59:52]);
        item.index = index;
        read_words.push_back(item);
      end
      read_bursts++;
    end
  endfunction

  function automatic void take_read(word_t value);
    read_word_t expected;
    if (read_words.size() == 0) begin
      bench_error($sformatf("channel %0d: read stream word %h with no TRANSFER IN open", CHANNEL, value));
      return;
    end
    expected = read_words.pop_front();
    if (!expected.exact && (expected.loose || expected.record.cut)) begin
      for (int lane = 0; lane < 4; lane++)
        if (value[8*lane +: 8] != 0 && value[8*lane +: 8] != expected.value[8*lane +: 8]) begin
          model.read_errors++;
          bench_error($sformatf("channel %0d: read word %0d of tag %0d is %h, expected %h or zero bytes",
                                CHANNEL, expected.index, expected.tag, value, expected.value));
        end
    end else if (value != expected.value) begin
      model.read_errors++;
      bench_error($sformatf("channel %0d: read word %0d of tag %0d is %h, expected %h", CHANNEL,
                            expected.index, expected.tag, value, expected.value));
    end
  endfunction

  initial begin
    wait (channels[CHANNEL] != null);
    model = channels[CHANNEL];
    random = new(model.seed, 10 + CHANNEL);
    trace = $test$plusargs("trace");
    running = 1;
  end

  always @(negedge clk) if (running) begin
    cycle++;
    model.host_backlog = write_words.size() + read_words.size() + (command != null);
    if (!core_rst_n) begin
      clear();
      cmd_valid <= 0;
      wr_valid <= 0;
      cpl_ready <= 0;
      rd_ready <= 0;
    end else begin
      bit valid;
      bit ready;
      bit moved;

      // commands
      moved = command_moving;
      command_moving = 0;
      if (moved) begin
        if (trace) $display("%0.1f ns channel %0d command beat %0d %h", $realtime, CHANNEL, beat, command.beats[beat]);
        if (beat == 0) model.command_taken(command);
        beat++;
        beat_wait = model.command_beat_gap;
        if (beat == 4) begin
          command = null;
          beat = 0;
        end
      end
      if (command == null && model.pending_commands.size() != 0) begin
        command = model.pending_commands.pop_front();
        beat = 0;
      end
      if (command == null) valid = 0;
      else if (cmd_valid && !moved) valid = 1;
      else if (beat_wait > 0) begin
        // the host spreads the beats of a command out
        valid = 0;
        beat_wait--;
      end
      else valid = !random.chance(model.command_gap_permille);
      cmd_valid <= valid;
      cmd_data <= valid ? command.beats[beat] : 64'h0;
      command_moving = valid && cmd_ready;

      // write data
      moved = write_moving;
      write_moving = 0;
      if (moved) void'(write_words.pop_front());
      if (write_words.size() == 0) valid = 0;
      else if (wr_valid && !moved) valid = 1;
      else valid = !random.chance(model.write_stall_permille);
      wr_valid <= valid;
      wr_data <= valid ? write_words[0] : 32'h0;
      write_moving = valid && wr_ready;

      // read data
      ready = !model.read_hold && !random.chance(model.read_stall_permille);
      rd_ready <= ready;
      if (ready && rd_valid) take_read(rd_data);

      // completions
      ready = !random.chance(model.completion_stall_permille);
      cpl_ready <= ready;
      if (ready && cpl_valid) take_message(cpl_data);
    end
  end

endmodule
