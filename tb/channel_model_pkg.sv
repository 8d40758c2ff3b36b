// Reference model of one engine channel, shared by its host and bus models
`timescale 1ns/1ps

package channel_model_pkg;

  import scsi_bench_pkg::*;

  typedef struct {
    int     kind;
    int     length;
    word_t  pointer;
    int     residual;
    octet_t status;
    octet_t code;
    bit     optional;
    bit     loose;
  } expected_message_t;

  class task_record;
    int       channel;
    int       serial;
    bit [3:0] target;
    bit [3:0] lun;
    bit [1:0] attr;
    bit       read;
    word_t    pointer;
    int       length;
    octet_t   cdb[16];

    int tag = -1;
    int bus_tag = -1;
    int moved = 0;
    bit taken = 0;
    bit accepted = 0;
    bit delivered = 0;
    bit complete_expected = 0;
    bit freed = 0;
    bit completed = 0;
    bit crc_error = 0;
    bit parity_error = 0;
    bit abort_pending = 0;
    bit aborted = 0;
    bit frozen = 0;
    bit stale = 0;
    bit cut = 0;
    // a cut read burst must carry exactly this many bytes and zeros after them, when set
    int cut_bytes = -1;
    bit reset_race = 0;
    int skipped = 0;
    expected_message_t expected[$];

    function int remaining();
      return length - moved;
    endfunction

    function string name();
      return $sformatf("task %0d (tag %0d, target %0d, lun %0d, %s, %0d bytes)", serial,
                       tag >= 0 ? tag : bus_tag, target, lun, read ? "read" : "write", length);
    endfunction
  endclass

  class host_command;
    bit [3:0]   opcode;
    task_record record;
    int         tag;
    bit [63:0]  beats[4];
  endclass

  localparam int STEP_READ = 1;
  localparam int STEP_WRITE = 2;
  localparam int STEP_STATUS = 3;
  localparam int STEP_OVERRUN = 4;
  localparam int STEP_BAD_PHASE = 5;
  localparam int STEP_COMMAND = 6;
  localparam int STEP_TOO_LONG = 7;
  localparam int STEP_WRITE_LQ = 8;
  localparam int STEP_WRITE_DATA = 9;
  localparam int STEP_MALFORMED = 10;

  localparam int ERROR_COUNT_MAX = 65535;

  class iu_step;
    int         kind;
    task_record record;
    int         length;
    octet_t     status;
    bit         crc_error;
    bit         parity_error;
    bit         parity_every_word;
    int         cut = 0;
    int         reset_wait = 0;
    bit         droppable = 0;
    bit         stray = 0;
    bit         deferred = 0;
    octet_t     lq_type = 0;
    int         pause = 0;
    int         pause_word = 0;
    bit         release_completions = 0;
    bit         stay_in = 0;
    int         reset_after_lq = 0;
  endclass

  class connection_plan;
    int     target;
    iu_step steps[$];
  endclass

  class channel_model;
    int          channel;
    int          seed;
    bench_random random;
    bench_random target_random;

    // targets and nexus settings
    bit       present[16];
    int       offset[16];
    octet_t   period[16];
    bit       wide[16];
    int       depth[16][16];
    bit [3:0] own_id = 4'd7;
    bit       qas = 0;
    bit       enabled = 0;
    word_t    nexus[256];

    // host side
    host_command pending_commands[$];
    task_record  awaiting_accept[$];
    task_record  host_by_tag[256];
    task_record  live[$];
    task_record  by_serial[int];
    int          next_serial = 1;
    word_t       next_pointer;

    // bus side
    task_record     bus_by_tag[256];
    task_record     selection_queue[$];
    task_record     abort_queue[$];
    task_record     held[16][$];
    connection_plan script[$];
    int             outstanding[16][16];
    int             tags_held = 0;

    // target behaviour
    bit random_targets = 1;
    int iu_min = 1;
    int iu_max = 2048;
    int early_status_permille = 60;
    int continue_permille = 500;
    int continue_after_command_permille = 300;
    int reselect_permille = 150;
    int resel_on_arbitration_permille = 200;
    int arbitration_lost_permille = 100;
    int req_gap_permille = 100;
    int out_request_delay = 0;
    int connect_delay = 0;
    // a scripted target that reselects this many cycles after bus free, even with commands waiting
    int reselect_gap = 0;
    // xfer_period and xfer_wide checked at the first REQ of each connection
    bit settings_at_first_req = 0;
    int crc_error_permille = 0;
    int parity_error_permille = 0;
    int status_values[$] = '{8'h00, 8'h00, 8'h02, 8'h08};

    // host behaviour
    int command_gap_permille = 100;
    int command_beat_gap = 0;
    int completion_stall_permille = 100;
    int write_stall_permille = 100;
    int read_stall_permille = 100;
    bit read_hold = 0;
    bit stale_reselect = 0;
    bit bus_reset_request = 0;
    bit config_changing = 0;
    bit hold_bus_in_core_reset = 0;
    bit other_initiator = 0;

    // A task that a bus reset finds in the intake, not yet ACCEPTED, or that is taken while this is set,
    // may end with 04h and never be sent, or go on as if it came after the reset.
    bit reset_race_window = 0;

    // state of the models, for waits
    bit bus_busy = 0;
    int unacknowledged = 0;
    int words_in = 0;
    int transfers_in = 0;
    int host_backlog = 0;
    int read_errors = 0;
    int bus_resets = 0;

    // expected error counts
    int crc_errors = 0;
    int parity_errors = 0;
    int protocol_errors = 0;
    bit bus_reset_expected = 0;

    // cycles before the bus answers bus_reset_out, and whether it is waiting
    int reset_answer_delay = 0;
    bit reset_answer_waiting = 0;

    // what a run has done
    int data_ius = 0;
    int aborts_sent = 0;
    int timeouts = 0;
    int messages = 0;
    int commands_taken = 0;

    // The engine's selection queue is a ring of 16 places whose head moves on for every command
    // sent or timed out and for every queued task that an ABORT ends. A core reset puts it at 0.
    // A command phase that a bus reset cuts after sel_done is not counted, although the head moved.
    int head_moves = 0;
    int abort_tasks_received = 0;

    // stream figures
    bit measure = 0;
    int stream_words[2];
    int stream_cycles[2];
    int loop_max = 0;
    int loop_samples = 0;

    function new(int channel, int seed);
      this.channel = channel;
      this.seed = seed;
      // the host side and the targets draw from their own streams, so that the order in which
      // the simulator runs them within a cycle changes nothing
      random = new(seed, 100 + channel);
      target_random = new(seed, 200 + channel);
      next_pointer = word_t'(random.next()) & 32'h7FFF_0000;
      foreach (present[target]) begin
        present[target] = 0;
        offset[target] = 16;
        period[target] = 8'h08;
        wide[target] = 1;
        for (int lun = 0; lun < 16; lun++) begin
          depth[target][lun] = 0;
          outstanding[target][lun] = 0;
        end
      end
    endfunction

    // commands

    function task_record make_task(int target, int lun, bit read, int length, int align = -1);
      task_record record = new;
      record.channel = channel;
      record.serial = next_serial++;
      record.target = 4'(target);
      record.lun = 4'(lun);
      record.attr = 2'(random.range(0, 2));
      record.read = read;
      record.length = length;
      if (align < 0) align = random.range(0, 3);
      record.pointer = next_pointer + word_t'(align);
      next_pointer += word_t'((length + 4096 + 4095) & ~4095);
      foreach (record.cdb[index]) record.cdb[index] = octet_t'(random.next());
      record.cdb[11] = octet_t'(channel);
      {record.cdb[15], record.cdb[14], record.cdb[13], record.cdb[12]} = word_t'(record.serial);
      by_serial[record.serial] = record;
      return record;
    endfunction

    function void submit(task_record record);
      host_command command = new;
      command.opcode = OPCODE_NEW_TASK;
      command.record = record;
      command.tag = 0;
      command.beats[0] = {OPCODE_NEW_TASK, record.target, record.lun, record.attr, record.read,
                          1'(random.next()), 8'(random.next()), 8'(random.next()), record.pointer};
      command.beats[1] = {12'(random.next()), word_t'(random.next()), 20'(record.length)};
      for (int index = 0; index < 8; index++) begin
        command.beats[2][8*index +: 8] = record.cdb[index];
        command.beats[3][8*index +: 8] = record.cdb[8+index];
      end
      pending_commands.push_back(command);
    endfunction

    // the tag given wins, for a task whose ACCEPTED is not in yet
    function void submit_abort(task_record record, int tag = -1);
      host_command command = new;
      command.opcode = OPCODE_ABORT;
      command.record = record;
      command.tag = tag >= 0 ? tag : record.tag;
      command.beats[0] = {OPCODE_ABORT, 12'(random.next()), 8'(command.tag), 8'(random.next()),
                          word_t'(random.next())};
      command.beats[1] = {word_t'(random.next()), word_t'(random.next())};
      command.beats[2] = {word_t'(random.next()), word_t'(random.next())};
      command.beats[3] = {word_t'(random.next()), word_t'(random.next())};
      pending_commands.push_back(command);
    endfunction

    // a command of an opcode that the engine takes and drops
    function void submit_other(bit [3:0] opcode);
      host_command command = new;
      command.opcode = opcode;
      command.record = null;
      command.tag = 0;
      foreach (command.beats[index]) command.beats[index] = {word_t'(random.next()), word_t'(random.next())};
      command.beats[0][63:60] = opcode;
      pending_commands.push_back(command);
    endfunction

    function int tags_in_use();
      int count = 0;
      foreach (live[index]) if (!live[index].freed) count++;
      return count;
    endfunction

    function bit idle();
      return pending_commands.size() == 0 && live.size() == 0;
    endfunction

    function void command_taken(host_command command);
      task_record record = command.record;
      commands_taken++;
      if (command.opcode != OPCODE_NEW_TASK && command.opcode != OPCODE_ABORT) return;
      if (command.opcode == OPCODE_ABORT) begin
        if (record == null) return;

        // a task not yet selected completes when its turn comes
        if (record.taken && !record.delivered && !record.complete_expected) begin
          foreach (selection_queue[index])
            if (selection_queue[index] == record) begin
              selection_queue.delete(index);
              record.aborted = 1;
              push_complete(record, 8'h00, CODE_ABORTED);
              free_task(record);
              break;
            end
          return;
        end
        if (record.frozen && record.delivered && !record.freed && !record.abort_pending &&
            !record.aborted && !record.complete_expected) begin
          record.abort_pending = 1;
          abort_queue.push_back(record);
        end
        return;
      end
      if (tags_in_use() >= 256)
        bench_error($sformatf("channel %0d: command taken with all 256 tags in use", channel));
      if (outstanding[record.target][record.lun] >= depth[record.target][record.lun])
        bench_error($sformatf("channel %0d: command taken beyond the queue depth %0d of target %0d lun %0d",
                              channel, depth[record.target][record.lun], record.target, record.lun));
      outstanding[record.target][record.lun]++;
      record.taken = 1;
      record.reset_race = reset_race_window;
      awaiting_accept.push_back(record);
      selection_queue.push_back(record);
      live.push_back(record);
    endfunction

    // completion stream

    function void host_message(bit [63:0] beat);
      int kind = int'(beat[63:60]);
      int tag = int'(beat[59:52]);
      task_record record;
      expected_message_t expected;
      messages++;
      if (kind == MESSAGE_TRANSFER_IN) transfers_in++;
      if (kind == MESSAGE_ACCEPTED) begin
        if (awaiting_accept.size() == 0) begin
          bench_error($sformatf("channel %0d: ACCEPTED %h with no command taken", channel, beat));
          return;
        end
        record = awaiting_accept.pop_front();
        if (beat[51:48] != record.target || beat[47:44] != record.lun || beat[31:0] != record.pointer)
          bench_error($sformatf("channel %0d: ACCEPTED %h for %s, expected target %0d lun %0d pointer %h",
                                channel, beat, record.name(), record.target, record.lun, record.pointer));
        if (host_by_tag[tag] != null)
          bench_error($sformatf("channel %0d: ACCEPTED gives tag %0d, still in use by %s", channel, tag,
                                host_by_tag[tag].name()));
        if (record.bus_tag >= 0 && record.bus_tag != tag)
          bench_error($sformatf("channel %0d: ACCEPTED tag %0d, but the command IU carried tag %0d",
                                channel, tag, record.bus_tag));
        record.tag = tag;
        record.accepted = 1;
        host_by_tag[tag] = record;
        return;
      end
      if (kind < MESSAGE_TRANSFER_OUT || kind > MESSAGE_COMPLETE) begin
        bench_error($sformatf("channel %0d: completion message of unknown type: %h", channel, beat));
        return;
      end
      record = host_by_tag[tag];
      if (record == null) begin
        bench_error($sformatf("channel %0d: completion message %h for tag %0d not in use", channel, beat, tag));
        return;
      end
      if (record.expected.size() == 0 && kind == MESSAGE_COMPLETE && record.reset_race) begin
        race_complete(record, beat, tag);
        return;
      end
      while (record.expected.size() > 1 && record.expected[0].optional && record.expected[0].kind != kind) begin
        expected = record.expected.pop_front();
        if (expected.kind != MESSAGE_COMPLETE) record.skipped += expected.length;
      end
      if (record.expected.size() == 0) begin
        bench_error($sformatf("channel %0d: unexpected message %h for %s", channel, beat, record.name()));
        if (kind == MESSAGE_COMPLETE) release_task(record, tag);
        return;
      end
      expected = record.expected.pop_front();
      if (kind != expected.kind) begin
        bench_error($sformatf("channel %0d: message %h for %s, expected type %0d", channel, beat,
                              record.name(), expected.kind));
        if (kind == MESSAGE_COMPLETE) release_task(record, tag);
        return;
      end
      if (kind == MESSAGE_COMPLETE) begin
        if (int'(beat[51:32]) != expected.residual + record.skipped || beat[31:24] != expected.status ||
            beat[23:16] != expected.code)
          bench_error($sformatf("channel %0d: COMPLETE %h for %s, expected residual %0d status %h code %h",
                                channel, beat, record.name(), expected.residual + record.skipped,
                                expected.status, expected.code));
        if (record.expected.size() != 0)
          bench_error($sformatf("channel %0d: COMPLETE for %s before %0d expected messages", channel,
                                record.name(), record.expected.size()));
        if (record.aborted && !record.delivered && beat[23:16] == CODE_ABORTED) head_moves++;
        record.completed = 1;
        host_by_tag[tag] = null;
        foreach (live[index]) if (live[index] == record) begin live.delete(index); break; end
      end else if (int'(beat[51:32]) != expected.length || beat[31:0] != expected.pointer) begin
        bench_error($sformatf("channel %0d: TRANSFER %h for %s, expected length %0d pointer %h", channel,
                              beat, record.name(), expected.length, expected.pointer));
      end
    endfunction

    // a COMPLETE frees the tag even when it is wrong, so one fault does not hide the next
    function void release_task(task_record record, int tag);
      record.expected.delete();
      record.completed = 1;
      host_by_tag[tag] = null;
      foreach (live[index]) if (live[index] == record) begin live.delete(index); break; end
    endfunction

    // a task that met a bus reset in the intake ends with 04h, so its command must never be sent
    function void race_complete(task_record record, bit [63:0] beat, int tag);
      if (beat[23:16] != CODE_BUS_RESET || beat[31:24] != 8'h00 || int'(beat[51:32]) != record.remaining())
        bench_error($sformatf("channel %0d: COMPLETE %h for %s in a bus reset, expected code 04h and residual %0d",
                              channel, beat, record.name(), record.remaining()));
      foreach (selection_queue[index])
        if (selection_queue[index] == record) begin
          selection_queue.delete(index);
          break;
        end
      record.reset_race = 0;
      free_task(record);
      release_task(record, tag);
    endfunction

    // host words of a burst
    function void write_burst(task_record record, int length, word_t pointer, ref word_t words[$]);
      word_t base = pointer & ~32'd3;
      int count = (int'(pointer % 4) + length + 3) / 4;
      for (int index = 0; index < count; index++) begin
        word_t address = base + word_t'(4 * index);
        words.push_back({host_byte(seed, channel, address + 3), host_byte(seed, channel, address + 2),
                         host_byte(seed, channel, address + 1), host_byte(seed, channel, address)});
      end
    endfunction

    function void read_burst(task_record record, int length, word_t pointer, ref word_t words[$]);
      word_t base = pointer & ~32'd3;
      int count = (int'(pointer % 4) + length + 3) / 4;
      for (int index = 0; index < count; index++) begin
        word_t value = 0;
        for (int lane = 0; lane < 4; lane++) begin
          word_t address = base + word_t'(4 * index + lane);
          if (address >= pointer && address < pointer + word_t'(length))
            value[8*lane +: 8] = read_byte(seed, channel, record.serial, int'(address - record.pointer));
        end
        words.push_back(value);
      end
    endfunction

    // bus side

    function task_record selection_head(int target);
      foreach (abort_queue[index]) if (abort_queue[index].target == target) return abort_queue[index];
      if (selection_queue.size() != 0 && selection_queue[0].target == target) return selection_queue[0];
      return null;
    endfunction

    function void push_complete(task_record record, octet_t status, octet_t code, bit optional = 0);
      expected_message_t expected;
      expected.kind = MESSAGE_COMPLETE;
      expected.residual = record.remaining();
      expected.status = status;
      expected.code = code;
      expected.optional = optional;
      expected.loose = 0;
      record.expected.push_back(expected);
      record.complete_expected = 1;
    endfunction

    function void free_task(task_record record);
      if (record.freed) return;
      record.freed = 1;
      outstanding[record.target][record.lun]--;
      if (record.bus_tag >= 0 && bus_by_tag[record.bus_tag] == record) bus_by_tag[record.bus_tag] = null;
      for (int index = 0; index < held[record.target].size(); index++)
        if (held[record.target][index] == record) begin
          held[record.target].delete(index);
          break;
        end
    endfunction

    function void selection_timeout(task_record record);
      foreach (selection_queue[index])
        if (selection_queue[index] == record) begin
          selection_queue.delete(index);
          break;
        end
      push_complete(record, 8'h00, CODE_SELECTION);
      free_task(record);
      timeouts++;
      head_moves++;
    endfunction

    // the selection for an ABORT TASK timed out: a protocol error
    function void abort_timeout(task_record record);
      foreach (abort_queue[index])
        if (abort_queue[index] == record) begin
          abort_queue.delete(index);
          break;
        end
      record.abort_pending = 0;
      protocol_errors++;
      bus_reset_expected = 1;
    endfunction

    function word_queue_t command_words(task_record record, int tag, bit abort_task);
      octet_queue_t bytes;
      word_queue_t words = lq_words(LQ_COMMAND, octet_t'(tag), record.lun, 24);
      word_queue_t command;
      for (int index = 0; index < 24; index++) bytes.push_back(8'h00);
      if (abort_task) begin
        bytes[3] = 8'h01;
      end else begin
        bytes[2] = octet_t'(record.attr);
        {bytes[4], bytes[5], bytes[6], bytes[7]} = word_t'(record.length);
        for (int index = 0; index < 16; index++) bytes[8 + index] = record.cdb[index];
      end
      command = frame_iu(bytes);
      foreach (command[index]) words.push_back(command[index]);
      return words;
    endfunction

    // the 12 words of a command phase; returns the task or null
    function task_record command_received(int target, word_t words[$]);
      int tag = int'(words[0][31:24]);
      bit abort_task = words[5][31:24] == 8'h01;
      task_record record;
      word_queue_t expected;
      if (abort_task) begin
        abort_tasks_received++;
        record = bus_by_tag[tag];
        if (record == null || !record.abort_pending || record.target != target) begin
          bench_error($sformatf("channel %0d: ABORT TASK for tag %0d sent to target %0d, no abort pending",
                                channel, tag, target));
          return null;
        end
        foreach (abort_queue[index])
          if (abort_queue[index] == record) begin
            abort_queue.delete(index);
            break;
          end
        record.abort_pending = 0;
        record.aborted = 1;
        aborts_sent++;
      end else begin
        int serial = int'(words[10]);
        if (!by_serial.exists(serial) || by_serial[serial].delivered || !by_serial[serial].taken) begin
          bench_error($sformatf("channel %0d: command IU to target %0d names no waiting task (%h)", channel,
                                target, words[10]));
          return null;
        end
        record = by_serial[serial];
        if (record.completed || record.freed)
          bench_error($sformatf("channel %0d: %s sent to target %0d after it had ended: %s", channel, record.name(),
                                target, "a task that has ended is never sent"));
        record.reset_race = 0;
        if (has_stale())
          bench_error($sformatf("channel %0d: %s sent before the bus was reset after a core reset", channel,
                                record.name()));
        if (selection_queue.size() == 0 || selection_queue[0] != record)
          bench_error($sformatf("channel %0d: %s selected out of the order of the commands", channel,
                                record.name()));
        foreach (selection_queue[index])
          if (selection_queue[index] == record) begin
            selection_queue.delete(index);
            break;
          end
        if (record.target != target)
          bench_error($sformatf("channel %0d: %s sent to target %0d", channel, record.name(), target));
        if (bus_by_tag[tag] != null)
          bench_error($sformatf("channel %0d: tag %0d given to %s is still held by %s", channel, tag,
                                record.name(), bus_by_tag[tag].name()));
        if (record.tag >= 0 && record.tag != tag)
          bench_error($sformatf("channel %0d: command IU tag %0d, ACCEPTED gave %0d", channel, tag, record.tag));
        record.bus_tag = tag;
        record.delivered = 1;
        bus_by_tag[tag] = record;
        head_moves++;
        held[target].push_back(record);
      end
      expected = command_words(record, tag, abort_task);
      foreach (expected[index])
        if (words[index] !== expected[index])
          bench_error($sformatf("channel %0d: %s word %0d of the command phase is %h, expected %h", channel,
                                abort_task ? "ABORT TASK" : record.name(), index, words[index], expected[index]));
      return record;
    endfunction

    // A data L_Q is about to go out. The L_Q of a read IU that a bus reset cuts may be dropped
    // unanswered, so its TRANSFER message is optional, and a COMPLETE without it keeps the length as
    // residual.
    function void data_announced(task_record record, int length, bit crc_error, bit parity_error,
                                 bit optional = 0);
      expected_message_t expected;
      expected.kind = record.read ? MESSAGE_TRANSFER_IN : MESSAGE_TRANSFER_OUT;
      expected.length = length;
      expected.pointer = record.pointer + word_t'(record.moved);
      expected.optional = optional;
      expected.loose = 0;
      record.expected.push_back(expected);
      record.moved += length;
      data_ius++;
      if (crc_error) begin
        record.crc_error = 1;
        crc_errors++;
      end
      if (parity_error) begin
        record.parity_error = 1;
        add_parity_errors(1);
      end
    endfunction

    function void add_parity_errors(int count);
      parity_errors = parity_errors + count > ERROR_COUNT_MAX ? ERROR_COUNT_MAX : parity_errors + count;
    endfunction

    function void status_announced(task_record record, octet_t status);
      octet_t code = 0;
      if (record.crc_error) code |= CODE_CRC;
      if (record.parity_error) code |= CODE_PARITY;
      if (record.aborted) code |= CODE_ABORTED;
      push_complete(record, record.aborted ? 8'h00 : status, code);
    endfunction

    // tasks still in the intake are spared while the window is open
    function void take_racing_tasks(ref task_record racing[$]);
      for (int index = 0; index < live.size(); index++) begin
        task_record record = live[index];
        if (!record.accepted && !record.delivered && !record.complete_expected) begin
          record.reset_race = 1;
          racing.push_back(record);
          live.delete(index);
          index--;
        end
      end
    endfunction

    // every task of the channel ends with 04h
    function void bus_reset();
      task_record racing[$];
      if (reset_race_window) take_racing_tasks(racing);
      foreach (live[index]) begin
        task_record record = live[index];
        if (!record.complete_expected) push_complete(record, 8'h00, CODE_BUS_RESET);
        free_task(record);
      end
      selection_queue.delete();
      abort_queue.delete();
      foreach (held[target]) held[target].delete();
      foreach (bus_by_tag[tag]) bus_by_tag[tag] = null;
      bus_reset_expected = 0;
      bus_resets++;
      foreach (racing[index]) begin
        live.push_back(racing[index]);
        selection_queue.push_back(racing[index]);
      end
    endfunction

    // the engine forgets everything, the targets keep their tasks until a bus reset
    function void core_reset();
      foreach (held[target, index]) held[target][index].stale = 1;
      foreach (live[index]) begin
        live[index].freed = 1;
        live[index].stale = 1;
        live[index].expected.delete();
      end
      live.delete();
      pending_commands.delete();
      awaiting_accept.delete();
      selection_queue.delete();
      abort_queue.delete();
      script.delete();
      foreach (host_by_tag[tag]) host_by_tag[tag] = null;
      foreach (outstanding[target, lun]) outstanding[target][lun] = 0;
      crc_errors = 0;
      parity_errors = 0;
      protocol_errors = 0;
      own_id = 4'd7;
      qas = 0;
      enabled = 0;
      head_moves = 0;
    endfunction

    function bit has_stale();
      foreach (held[target, index]) if (held[target][index].stale) return 1;
      return 0;
    endfunction

    // random target behaviour

    function bit has_work(int target);
      for (int index = 0; index < held[target].size(); index++) begin
        task_record record = held[target][index];
        if (!record.stale && (!record.frozen || record.aborted) && !record.complete_expected) return 1;
      end
      return 0;
    endfunction

    function int pick_target();
      int candidates[$];
      foreach (held[target]) if (has_work(target)) candidates.push_back(target);
      if (candidates.size() == 0) return -1;
      return candidates[target_random.range(0, candidates.size() - 1)];
    endfunction

    function iu_step random_step(int target);
      task_record candidates[$];
      task_record record;
      iu_step step;
      for (int index = 0; index < held[target].size(); index++) begin
        record = held[target][index];
        if (!record.stale && (!record.frozen || record.aborted) && !record.complete_expected)
          candidates.push_back(record);
      end
      if (candidates.size() == 0) return null;
      record = candidates[target_random.range(0, candidates.size() - 1)];
      step = new;
      step.record = record;
      if (!record.aborted && record.remaining() > 0 && !target_random.chance(early_status_permille)) begin
        int limit = record.remaining() < iu_max ? record.remaining() : iu_max;
        step.kind = record.read ? STEP_READ : STEP_WRITE;
        step.length = target_random.range(iu_min < limit ? iu_min : limit, limit);
        if (record.read) begin
          step.crc_error = target_random.chance(crc_error_permille);
          step.parity_error = target_random.chance(parity_error_permille);
        end
      end else begin
        step.kind = STEP_STATUS;
        step.status = octet_t'(status_values[target_random.range(0, status_values.size() - 1)]);
      end
      return step;
    endfunction

    // scripted steps
    function iu_step step(int kind, task_record record, int length = 0, octet_t status = 0);
      iu_step item = new;
      item.kind = kind;
      item.record = record;
      item.length = length;
      item.status = status;
      return item;
    endfunction

    function void add_plan(int target, iu_step steps[$]);
      connection_plan plan = new;
      plan.target = target;
      plan.steps = steps;
      script.push_back(plan);
    endfunction

    function string summary();
      return $sformatf("channel %0d: %0d tasks, %0d data IUs, %0d completion messages, %0d ABORT TASK, %0d selection timeouts, %0d bus resets",
                       channel, next_serial - 1, data_ius, messages, aborts_sent, timeouts, bus_resets);
    endfunction

    function string state();
      return $sformatf("channel %0d: %0d commands pending, %0d live, %0d awaiting ACCEPTED, %0d to select, %0d aborts, %0d plans",
                       channel, pending_commands.size(), live.size(), awaiting_accept.size(),
                       selection_queue.size(), abort_queue.size(), script.size());
    endfunction
  endclass

  channel_model channels[2];

endpackage
