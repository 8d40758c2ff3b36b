// Transceiver of one channel with the targets behind it
`timescale 1ns/1ps

module scsi_bus_bfm #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [31:0] rx_data = '0,
  output logic [3:0]  rx_parity = 4'hF,
  output logic [7:0]  req_count = '0,
  output logic [2:0]  phase = 3'b000,
  output logic        bus_free = 1,
  output logic        bus_reset_in = 0,
  output logic        arb_won = 0,
  output logic        arb_lost = 0,
  output logic        sel_done = 0,
  output logic        sel_timeout = 0,
  output logic        resel = 0,
  output logic [3:0]  resel_id = '0,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_parity,
  input  logic [7:0]  ack_count,
  input  logic        arb_start,
  input  logic        qas,
  input  logic [3:0]  own_id,
  input  logic        sel_start,
  input  logic [3:0]  sel_id,
  input  logic [7:0]  xfer_period,
  input  logic        xfer_wide,
  input  logic        bus_reset_out
);

  import scsi_bench_pkg::*;
  import channel_model_pkg::*;

  channel_model model;
  bench_random  random;
  longint       cycle = 0;

  // connection
  bit       connected = 0;
  bit       ghost = 0;
  int       target = 0;
  int       limit = 16;
  int       req_total = 0;
  int       ack_total = 0;
  bit [7:0] ack_last = 0;
  longint   req_ticks[$];
  bit       req_timed[$];
  longint   free_tick = 0;
  bit [2:0] phase_now = PHASE_DATA_OUT;
  bit       phase_known = 0;

  // DATA OUT words
  word_t    out_expected[$];
  word_t    collected[$];
  bit       collecting = 0;
  string    out_name = "";

  // arbitration and selection
  bit       arbitration_pending = 0;
  bit       selection_pending = 0;
  bit       selection_seen = 0;
  bit [3:0] selection_id = 0;
  longint   lost_tick = -100;
  longint   resel_tick = -100;
  bit       free_history[8];
  bit       bus_reset_out_last = 0;
  bit       in_reset = 0;
  bit       interrupt = 0;
  bit       resetting = 0;
  bit       reset_exact = 0;

  // stream figures
  int       stream_direction = -1;
  longint   stream_first = 0;
  longint   stream_last = 0;
  int       stream_count = 0;

  int       connections = 0;
  int       reselections = 0;
  bit       trace = 0;
  bit       trace_words = 0;

  // the connection that the main loop serves next
  int             serve_target = -1;
  connection_plan serve_plan;
  bit             serve_command = 0;
  bit             serve_random = 0;

  // phase figures

  function automatic void close_stream();
    if (stream_direction >= 0 && stream_count != 0 && model.measure) begin
      model.stream_words[stream_direction] += stream_count;
      model.stream_cycles[stream_direction] += int'(stream_last - stream_first + 1);
    end
    stream_direction = -1;
    stream_count = 0;
  endfunction

  function automatic void count_word(int direction);
    if (stream_direction != direction) begin
      close_stream();
      stream_direction = direction;
      stream_first = cycle;
    end
    stream_last = cycle;
    stream_count++;
  endfunction

  // checks of one cycle of engine outputs
  function automatic void sample();
    bit [7:0] ack_pin;
    model.bus_busy = connected || ghost || arbitration_pending || selection_pending || !bus_free || bus_reset_in;
    model.unacknowledged = connected ? req_total - ack_total : 0;
    for (int index = 7; index > 0; index--) free_history[index] = free_history[index-1];
    free_history[0] = bus_free && !bus_reset_in;

    if (!core_rst_n) begin
      in_reset = 1;
      interrupt = 1;
      ack_last = ack_count;
      return;
    end
    if (in_reset) begin
      ack_last = ack_count;
      return;
    end

    // bus reset requests
    if (trace && (arb_start || sel_start || bus_reset_out != bus_reset_out_last))
      $display("%0.1f ns channel %0d arb_start %b sel_start %b/%0d bus_reset_out %b", $realtime, CHANNEL, arb_start,
               sel_start, sel_id, bus_reset_out);
    if (bus_reset_out && !bus_reset_out_last) begin
      if (!model.bus_reset_expected)
        bench_error($sformatf("channel %0d: bus_reset_out with no protocol error or reset to answer", CHANNEL));
      interrupt = 1;
    end
    bus_reset_out_last = bus_reset_out;

    // arbitration
    if (arb_start) begin
      bit free_seen = 0;
      for (int index = 1; index < 7; index++) free_seen |= free_history[index];
      if (connected && cycle - resel_tick <= 6) begin
        // a reselection that crossed the arbitration answers it
      end else if (connected || selection_pending || arbitration_pending || ghost) begin
        bench_error($sformatf("channel %0d: arb_start while the bus is busy", CHANNEL));
      end else begin
        if (!free_seen)
          bench_error($sformatf("channel %0d: arb_start without bus_free or during bus_reset_in", CHANNEL));
        if (cycle - lost_tick < 5)
          bench_error($sformatf("channel %0d: arb_start %0d cycles after arb_lost or sel_timeout", CHANNEL,
                                cycle - lost_tick));
        if (!model.enabled)
          bench_error($sformatf("channel %0d: arb_start while the channel is disabled", CHANNEL));
        if (!model.config_changing && (own_id !== model.own_id || qas !== model.qas))
          bench_error($sformatf("channel %0d: own_id %0d qas %0d at arbitration, expected %0d and %0d", CHANNEL,
                                own_id, qas, model.own_id, model.qas));
        arbitration_pending = 1;
      end
    end
    if (sel_start) begin
      if (!selection_pending || selection_seen)
        bench_error($sformatf("channel %0d: sel_start without arb_won", CHANNEL));
      selection_seen = 1;
      selection_id = sel_id;
    end

    // acknowledges
    ack_pin = ack_count;
    if (ack_pin != ack_last) begin
      if (resetting && !ghost && ack_pin == ack_last + 8'd1) begin
        // the engine may still acknowledge words that it was given until it sees bus_reset_in
        ack_total++;
        if (ack_total > req_total)
          bench_error($sformatf("channel %0d: ack_count passed req_count in a bus reset (%0d acks, %0d reqs)",
                                CHANNEL, ack_total, req_total));
      end else if (!connected || ghost) begin
        if (ghost)
          bench_error($sformatf("channel %0d: ack_count moved on a reselection before the bus reset", CHANNEL));
        else if (ack_pin != 0 || cycle - free_tick > 4)
          bench_error($sformatf("channel %0d: ack_count moved to %0d while the bus is free", CHANNEL, ack_pin));
      end else if (ack_pin != ack_last + 8'd1) begin
        bench_error($sformatf("channel %0d: ack_count jumped from %0d to %0d", CHANNEL, ack_last, ack_pin));
      end else begin
        ack_total++;
        if (ack_total > req_total)
          bench_error($sformatf("channel %0d: ack_count passed req_count (%0d acks, %0d reqs)", CHANNEL,
                                ack_total, req_total));
        else if (model.measure && req_timed[ack_total - 1]) begin
          int loop = int'(cycle - req_ticks[ack_total - 1] + 1);
          if (loop > model.loop_max) model.loop_max = loop;
          if (trace && loop > 4)
            $display("%0.1f ns channel %0d ack %0d in phase %0d came %0d cycles after its REQ", $realtime, CHANNEL,
                     ack_total, phase_now, loop);
          model.loop_samples++;
        end
        if (phase_now == PHASE_DATA_OUT) begin
          count_word(0);
          if (tx_parity !== odd_parity(tx_data))
            bench_error($sformatf("channel %0d: tx_parity %h for tx_data %h", CHANNEL, tx_parity, tx_data));
          if (collecting) collected.push_back(tx_data);
          else if (out_expected.size() == 0)
            bench_error($sformatf("channel %0d: DATA OUT word %h acknowledged with none asked", CHANNEL, tx_data));
          else begin
            word_t expected = out_expected.pop_front();
            if (tx_data !== expected)
              bench_error($sformatf("channel %0d: %s word sent as %h, expected %h (%0d words left)", CHANNEL,
                                    out_name, tx_data, expected, out_expected.size()));
          end
        end
      end
    end else if (!connected && !resetting && ack_pin != 0 && cycle - free_tick > 4) begin
      bench_error($sformatf("channel %0d: ack_count %0d while the bus is free", CHANNEL, ack_pin));
    end
    if (ack_pin == 0) resetting = 0;
    if (trace_words && connected)
      $display("%0d channel %0d phase %0d req %0d ack %0d", cycle, CHANNEL, phase_now, req_total, ack_total);
    ack_last = ack_pin;
  endfunction

  // one cycle; the checks stay in a function, so that the simulator does not copy them into every wait
  task automatic tick();
    @(negedge clk);
    cycle++;
    arb_won <= 0;
    arb_lost <= 0;
    sel_done <= 0;
    sel_timeout <= 0;
    resel <= 0;
    sample();
    // a test may end a connection that the engine no longer serves
    if (connected && model.bus_reset_request) interrupt = 1;
  endtask

  task automatic wait_ticks(int count);
    repeat (count) begin
      tick();
      if (interrupt) return;
    end
  endtask

  task automatic drive_req(word_t value, bit [3:0] parity);
    // the engine has had at least 8 cycles to load the target's settings
    if (req_total == 0 && !ghost && model.settings_at_first_req &&
        (xfer_period !== model.period[target] || xfer_wide !== model.wide[target]))
      bench_error($sformatf("channel %0d: xfer_period %h xfer_wide %0d at the first REQ of target %0d, expected %h and %0d loaded before it",
                            CHANNEL, xfer_period, xfer_wide, target, model.period[target], model.wide[target]));
    req_total++;
    req_count <= 8'(req_total);
    rx_data <= value;
    rx_parity <= parity;
    req_ticks.push_back(cycle);
    // in DATA OUT only a REQ that finds the engine idle is sure to find its word framed
    req_timed.push_back(phase_now == PHASE_DATA_IN || ack_total == req_total - 1);
    if (phase_now == PHASE_DATA_IN) begin
      count_word(1);
      model.words_in++;
    end
  endtask

  task automatic wait_settled();
    while (ack_total < req_total) begin
      tick();
      if (interrupt) return;
    end
  endtask

  task automatic set_phase(bit [2:0] value);
    if (phase_known && phase_now == value) return;
    wait_settled();
    if (interrupt) return;
    close_stream();
    phase_now = value;
    phase_known = 1;
    phase <= value;
    wait_ticks(1);
  endtask

  // words to the engine in DATA IN, within the offset unless it is an overrun
  task automatic send_in(word_t words[$], int parity_index, int parity_from, bit overrun, int cut, iu_step step);
    set_phase(PHASE_DATA_IN);
    foreach (words[index]) begin
      bit [3:0] parity = odd_parity(words[index]);
      if (interrupt) return;
      while (!(overrun || req_total - ack_total < limit) || random.chance(model.req_gap_permille)) begin
        tick();
        if (interrupt) return;
      end
      if (index == parity_index || (parity_from >= 0 && index >= parity_from)) begin
        int lane = random.range(0, 3);
        parity[lane] = !parity[lane];
      end
      drive_req(words[index], parity);
      if (cut != 0 && index + 1 == cut) return;
      tick();

      // a pause after one word, with the completion stream let go in the middle of it
      if (step != null && step.pause > 0 && index == step.pause_word) begin
        wait_ticks(step.pause / 4);
        if (step.release_completions) model.completion_stall_permille = 0;
        wait_ticks(step.pause - step.pause / 4);
      end
    end
  endtask

  // words from the engine in DATA OUT
  task automatic receive_out(int count, int delay);
    set_phase(PHASE_DATA_OUT);
    if (interrupt) return;
    wait_ticks(delay);
    for (int index = 0; index < count && !interrupt; index++) begin
      while (!(req_total - ack_total < limit) || random.chance(model.req_gap_permille)) begin
        tick();
        if (interrupt) return;
      end
      begin
        word_t junk = random.next();
        drive_req(junk, odd_parity(junk));
      end
      tick();
    end
    wait_settled();
  endtask

  function automatic void connect(int id);
    if (trace) $display("%0.1f ns channel %0d connected to target %0d", $realtime, CHANNEL, id);
    connected = 1;
    target = id;
    limit = model.offset[id];
    req_total = 0;
    ack_total = 0;
    req_ticks.delete();
    req_timed.delete();
    phase_known = 0;
    connections++;
    if (ack_count != 0)
      bench_error($sformatf("channel %0d: ack_count %0d at the start of a connection", CHANNEL, ack_count));
  endfunction

  task automatic disconnect();
    wait_settled();
    if (interrupt) return;
    if (xfer_period !== model.period[target] || xfer_wide !== model.wide[target])
      bench_error($sformatf("channel %0d: xfer_period %h xfer_wide %0d for target %0d, expected %h and %0d",
                            CHANNEL, xfer_period, xfer_wide, target, model.period[target], model.wide[target]));
    close_stream();
    connected = 0;
    bus_free <= 1;
    req_count <= 0;
    free_tick = cycle;
    if (trace) $display("%0.1f ns channel %0d bus free", $realtime, CHANNEL);
  endtask

  // the words of one IU; a write also gets its DATA OUT words
  function automatic void prepare_step(iu_step step, ref word_t words[$], ref int parity_index);
    task_record record = step.record;
    octet_queue_t bytes;
    word_queue_t more;
    parity_index = -1;
    case (step.kind)
      STEP_READ: begin
        words = lq_words(LQ_DATA, octet_t'(record.bus_tag), record.lun, step.length);
        for (int index = 0; index < step.length; index++)
          bytes.push_back(read_byte(model.seed, CHANNEL, record.serial, record.moved + index));
        more = frame_iu(bytes);

        // the engine has already ended this task, so the host sees nothing of this IU
        if (step.stray) begin
          foreach (more[index]) words.push_back(more[index]);
          return;
        end
        if (step.crc_error) begin
          int position = random.range(0, 31);
          int last = more.size() - 1;
          more[last] = more[last] ^ (word_t'(1) << position);
        end
        if (step.parity_error) parity_index = 5 + random.range(0, more.size() - 2);
        if (step.parity_every_word) begin
          record.parity_error = 1;
          model.add_parity_errors(more.size());
        end
        foreach (more[index]) words.push_back(more[index]);
        if (step.cut != 0 || step.droppable) record.cut = 1;
        model.data_announced(record, step.length, step.crc_error, step.parity_error,
                             step.cut != 0 || step.droppable);
      end
      STEP_WRITE, STEP_WRITE_LQ: begin
        word_t pointer = record.pointer + word_t'(record.moved);
        for (int index = 0; index < step.length; index++)
          bytes.push_back(host_byte(model.seed, CHANNEL, pointer + word_t'(index)));
        if (step.cut != 0) record.cut = 1;
        out_name = $sformatf("data IU of %s at byte %0d", record.name(), record.moved);
        model.data_announced(record, step.length, 0, 0, step.droppable);
        words = lq_words(LQ_DATA, octet_t'(record.bus_tag), record.lun, step.length);
        out_expected = frame_iu(bytes);
      end
      STEP_STATUS: begin
        words = lq_words(LQ_STATUS, octet_t'(record.bus_tag), record.lun, 8);
        more = status_words(step.status);
        foreach (more[index]) words.push_back(more[index]);
        model.status_announced(record, step.status);
      end
      STEP_OVERRUN: begin
        more = lq_words(LQ_STATUS, octet_t'(record.bus_tag), record.lun, 8);
        for (int index = 0; index < 4; index++) words.push_back(more[index]);
        model.protocol_errors++;
        model.bus_reset_expected = 1;
      end
      STEP_BAD_PHASE: begin
        model.protocol_errors++;
        model.bus_reset_expected = 1;
      end
      STEP_TOO_LONG: begin
        int length = record.remaining() + step.length;
        words = lq_words(LQ_DATA, octet_t'(record.bus_tag), record.lun, length);
        if (step.deferred) begin
          for (int index = 0; index < length; index++)
            bytes.push_back(read_byte(model.seed, CHANNEL, record.serial, record.moved + index));
          more = frame_iu(bytes);
          foreach (more[index]) words.push_back(more[index]);
        end
        model.protocol_errors++;
        model.bus_reset_expected = 1;
      end

      // an L_Q with a bad iuCRC, then the one-word IU that it announces, or an L_Q of an unknown type
      STEP_MALFORMED: begin
        if (step.crc_error) begin
          words = lq_words(LQ_DATA, octet_t'(record.bus_tag), record.lun, 1);
          words[4] = words[4] ^ (word_t'(1) << random.range(0, 31));
          bytes.push_back(read_byte(model.seed, CHANNEL, record.serial, record.moved));
          more = frame_iu(bytes);
          foreach (more[index]) words.push_back(more[index]);
        end else begin
          words = lq_words(step.lq_type, octet_t'(record.bus_tag), record.lun, 8);
        end
        model.protocol_errors++;
        model.bus_reset_expected = 1;
      end
      default: ;
    endcase
  endfunction

  // one step of a connection
  task automatic run_step(iu_step step);
    word_t words[$];
    int    parity_index;
    int    out_count = 0;
    if (trace) $display("%0.1f ns channel %0d step %0d for %s, %0d bytes", $realtime, CHANNEL, step.kind,
                        step.record != null ? step.record.name() : "the command", step.length);
    prepare_step(step, words, parity_index);
    if (step.kind == STEP_COMMAND) out_count = 12;
    if (step.kind == STEP_WRITE) out_count = step.cut > 0 ? step.cut : out_expected.size();
    if (step.kind == STEP_WRITE_DATA) out_count = out_expected.size();

    // DATA IN words
    if (step.kind == STEP_BAD_PHASE) begin
      wait_settled();
      phase <= 3'b010;
      phase_now = 3'b010;
    end else if (words.size() != 0) begin
      send_in(words, parity_index, step.parity_every_word ? 5 : -1, step.kind == STEP_OVERRUN,
              step.kind == STEP_READ ? step.cut : 0, step);
    end
    // A cut read that lets the completion stream go does so reset_wait cycles before its bus reset,
    // and the reset then comes without the usual random delay.
    if (step.kind == STEP_READ && step.cut != 0) begin
      wait_settled();
      if (step.release_completions) begin
        wait_ticks(16);
        model.completion_stall_permille = 0;
        wait_ticks(step.reset_wait);
        reset_exact = 1;
      end else begin
        wait_ticks(16 + step.reset_wait);
      end
      model.bus_reset_request = 1;
      interrupt = 1;
      return;
    end

    // a bus reset after the REQs of a write and before any word
    if (step.kind == STEP_WRITE && step.cut < 0) begin
      set_phase(PHASE_DATA_OUT);
      for (int count = 0; count < 2 && !interrupt; count++) begin
        drive_req(random.next(), 4'hF);
        tick();
      end
      wait_ticks(40 + step.reset_wait);
      model.bus_reset_request = 1;
      interrupt = 1;
      return;
    end

    // The target enters DATA OUT after a write's L_Q but goes back to DATA IN before its first REQ,
    // or it stays in DATA IN. The data IU comes in a later step.
    if (step.kind == STEP_WRITE_LQ) begin
      if (!step.stay_in) begin
        set_phase(PHASE_DATA_OUT);
        wait_ticks(8);
      end
      return;
    end

    // A bus reset a set number of cycles after the last REQ of a write's L_Q, before its DATA OUT
    // phase. send_in has waited one of these cycles, and the main loop takes one more.
    if (step.kind == STEP_WRITE && step.reset_after_lq > 0) begin
      wait_ticks(step.reset_after_lq - 2);
      model.bus_reset_request = 1;
      reset_exact = 1;
      interrupt = 1;
      return;
    end

    // DATA OUT words
    if (out_count != 0) begin
      collected.delete();
      collecting = step.kind == STEP_COMMAND;
      receive_out(out_count, step.kind == STEP_COMMAND ? 0 : model.out_request_delay);
      collecting = 0;
    end
    if (interrupt) return;
    case (step.kind)
      STEP_COMMAND:
        if (collected.size() != 12)
          bench_error($sformatf("channel %0d: command phase gave %0d words", CHANNEL, collected.size()));
        else
          void'(model.command_received(target, collected));
      STEP_WRITE, STEP_WRITE_DATA: begin
        if (step.cut != 0) begin
          out_expected.delete();
          model.bus_reset_request = 1;
          interrupt = 1;
        end else if (out_expected.size() != 0) begin
          bench_error($sformatf("channel %0d: %0d words of the %s never sent", CHANNEL, out_expected.size(),
                                out_name));
          out_expected.delete();
        end
      end
      STEP_STATUS: model.free_task(step.record);
      STEP_OVERRUN, STEP_BAD_PHASE, STEP_TOO_LONG: begin
        for (int count = 0; count < 400 && !interrupt && !step.deferred; count++) tick();
        if (!interrupt && !step.deferred)
          bench_error($sformatf("channel %0d: no bus_reset_out after a protocol error", CHANNEL));
      end

      // the engine reaches a malformed L_Q only once the host takes its messages again
      STEP_MALFORMED: begin
        for (int count = 0; count < 20000 && !interrupt; count++) tick();
        if (!interrupt)
          bench_error($sformatf("channel %0d: no bus_reset_out after a malformed L_Q", CHANNEL));
      end
      default: ;
    endcase
  endtask

  function automatic iu_step next_step(ref int index);
    iu_step step;
    if (serve_command) begin
      serve_command = 0;
      step = new;
      step.kind = STEP_COMMAND;
      return step;
    end
    if (serve_plan != null) begin
      if (index >= serve_plan.steps.size()) return null;
      index += 1;
      return serve_plan.steps[index - 1];
    end
    if (!serve_random) return null;
    index += 1;
    if (index > 1 && !random.chance(model.continue_permille)) return null;
    return model.random_step(target);
  endfunction

  // the steps of one connection, then bus free
  task automatic serve();
    int index = 0;
    forever begin
      iu_step step = next_step(index);
      if (step == null || interrupt) break;
      run_step(step);
    end
    if (!interrupt) disconnect();
    serve_target = -1;
    serve_plan = null;
    serve_random = 0;
  endtask

  task automatic begin_reselect(int id);
    resel <= 1;
    resel_id <= 4'(id);
    bus_free <= 0;
    resel_tick = cycle;
    reselections++;
    connect(id);
    // the first REQ comes no sooner than 8 cycles after resel
    wait_ticks(model.connect_delay > 0 ? model.connect_delay : random.range(8, 12));
    serve_target = id;
  endtask

  // answer an arb_start
  task automatic arbitrate();
    arbitration_pending = 0;
    if (model.reselect_gap > 0 && model.script.size() != 0) begin
      while (cycle - free_tick < model.reselect_gap && !interrupt) tick();
      if (interrupt) return;
      lost_tick = cycle;
      serve_plan = model.script.pop_front();
      begin_reselect(serve_plan.target);
      return;
    end
    wait_ticks(random.range(1, 4));
    if (interrupt) return;
    if (model.random_targets && random.chance(model.resel_on_arbitration_permille)) begin
      int id = model.pick_target();
      if (id >= 0) begin
        lost_tick = cycle;
        serve_random = 1;
        begin_reselect(id);
        return;
      end
    end
    if (random.chance(model.arbitration_lost_permille)) begin
      arb_lost <= 1;
      lost_tick = cycle;
      return;
    end
    arb_won <= 1;
    bus_free <= 0;
    selection_pending = 1;
    selection_seen = 0;
    for (int count = 0; count < 40 && !selection_seen && !interrupt; count++) tick();
    if (interrupt) return;
    if (!selection_seen) begin
      bench_error($sformatf("channel %0d: no sel_start after arb_won", CHANNEL));
      selection_pending = 0;
      bus_free <= 1;
      free_tick = cycle;
      return;
    end
    wait_ticks(random.range(1, 4));
    if (interrupt) return;
    selection_pending = 0;
    if (!model.present[selection_id]) begin
      task_record record = model.selection_head(selection_id);
      if (record == null)
        bench_error($sformatf("channel %0d: selection of target %0d with no task for it", CHANNEL, selection_id));
      else if (record.abort_pending)
        model.abort_timeout(record);
      else
        model.selection_timeout(record);
      sel_timeout <= 1;
      bus_free <= 1;
      free_tick = cycle;
      lost_tick = cycle;
      return;
    end
    if (model.selection_head(selection_id) == null)
      bench_error($sformatf("channel %0d: selection of target %0d with no task for it", CHANNEL, selection_id));
    sel_done <= 1;
    connect(selection_id);
    wait_ticks(model.connect_delay > 0 ? model.connect_delay : random.range(8, 12));
    serve_target = selection_id;
    serve_command = 1;
    serve_random = model.random_targets && random.chance(model.continue_after_command_permille);
  endtask

  task automatic bus_reset();
    if (trace) $display("%0.1f ns channel %0d bus reset, bus_reset_out %b", $realtime, CHANNEL, bus_reset_out);
    if (connected) close_stream();
    resetting = connected;
    connected = 0;
    ghost = 0;
    free_tick = cycle;
    arbitration_pending = 0;
    selection_pending = 0;
    collecting = 0;
    out_expected.delete();
    serve_target = -1;
    serve_plan = null;
    serve_command = 0;
    serve_random = 0;
    interrupt = 0;
    if (bus_reset_out && model.reset_answer_delay > 0) begin
      model.reset_answer_waiting = 1;
      repeat (model.reset_answer_delay) tick();
      model.reset_answer_waiting = 0;
    end
    if (reset_exact) reset_exact = 0;
    else wait_ticks(random.range(1, 3));
    bus_reset_in <= 1;
    bus_free <= 1;
    req_count <= 0;
    phase <= PHASE_DATA_OUT;
    phase_now = PHASE_DATA_OUT;
    free_tick = cycle;
    model.bus_reset();
    model.bus_reset_request = 0;
    interrupt = 0;
    repeat (random.range(10, 16)) tick();
    interrupt = 0;
    if (bus_reset_out)
      bench_error($sformatf("channel %0d: bus_reset_out still 1 after bus_reset_in", CHANNEL));
    if (ack_count != 0)
      bench_error($sformatf("channel %0d: ack_count %0d after bus_reset_in", CHANNEL, ack_count));
    resetting = 0;

    // An arb_start that met the reset ends with it and is never answered.
    arbitration_pending = 0;
    bus_reset_in <= 0;
    free_tick = cycle;
    tick();
    bus_reset_out_last = bus_reset_out;
    interrupt = 0;
  endtask

  // Another initiator holds the bus, so bus_free stays 0 with no connection of the engine. An
  // arbitration that the engine started as the bus was taken is lost.
  task automatic other_initiator();
    bus_free <= 0;
    while (model.other_initiator && !bus_reset_out && !model.bus_reset_request && !in_reset) begin
      tick();
      if (arbitration_pending) begin
        arbitration_pending = 0;
        arb_lost <= 1;
        lost_tick = cycle;
      end
    end
    bus_free <= 1;
    free_tick = cycle;
  endtask

  // a target of a task from before a core reset tries to reselect
  task automatic stale_reselect();
    task_record record;
    word_queue_t words;
    foreach (model.held[id, index])
      if (model.held[id][index].stale) record = model.held[id][index];
    words = lq_words(LQ_STATUS, octet_t'(record.bus_tag), record.lun, 8);
    if (trace) $display("%0.1f ns channel %0d target %0d reselects for %s from before the core reset", $realtime,
                        CHANNEL, record.target, record.name());
    resel <= 1;
    resel_id <= record.target;
    bus_free <= 0;
    ghost = 1;
    req_total = 0;
    ack_total = 0;
    phase <= PHASE_DATA_IN;
    phase_now = PHASE_DATA_IN;
    wait_ticks(2);
    foreach (words[index]) begin
      if (interrupt) break;
      drive_req(words[index], odd_parity(words[index]));
      tick();
    end
    wait_ticks(24);
    ghost = 0;
    bus_free <= 1;
    req_count <= 0;
    free_tick = cycle;
    lost_tick = cycle;
  endtask

  // The target stays in DATA IN through a core reset with its req_count standing, and the rx lines
  // change every cycle with bad parity, so that any word the engine takes from them shows.
  task automatic hold_through_core_reset();
    connected = 0;
    while (!core_rst_n || model.hold_bus_in_core_reset) begin
      word_t value = random.next();
      rx_data <= value;
      rx_parity <= ~odd_parity(value);
      tick();
      if (core_rst_n) in_reset = 0;
    end
  endtask

  task automatic core_reset();
    if (model.hold_bus_in_core_reset) hold_through_core_reset();
    close_stream();
    connected = 0;
    resetting = 0;
    ghost = 0;
    arbitration_pending = 0;
    selection_pending = 0;
    collecting = 0;
    out_expected.delete();
    serve_target = -1;
    serve_plan = null;
    serve_command = 0;
    serve_random = 0;
    bus_free <= 1;
    req_count <= 0;
    phase <= PHASE_DATA_OUT;
    phase_now = PHASE_DATA_OUT;
    free_tick = cycle;
    while (!core_rst_n) tick();
    in_reset = 0;
    interrupt = 0;
    bus_reset_out_last = 0;
    free_tick = cycle;
  endtask

  initial begin
    wait (channels[CHANNEL] != null);
    model = channels[CHANNEL];
    random = new(model.seed, 20 + CHANNEL);
    trace = $test$plusargs("trace");
    trace_words = $test$plusargs("trace_words");
    forever begin
      tick();
      if (in_reset) begin
        core_reset();
        continue;
      end
      if (bus_reset_out || model.bus_reset_request) begin
        bus_reset();
        continue;
      end
      interrupt = 0;
      if (model.other_initiator && !arbitration_pending && cycle - free_tick >= 4) begin
        other_initiator();
        continue;
      end
      if (arbitration_pending) begin
        arbitrate();
      end else if (cycle - free_tick >= 3) begin
        if (model.stale_reselect && model.has_stale()) begin
          if (random.chance(100)) stale_reselect();
        end else if (model.enabled && model.reselect_gap > 0 && model.script.size() != 0) begin
          if (cycle - free_tick >= model.reselect_gap) begin
            serve_plan = model.script.pop_front();
            begin_reselect(serve_plan.target);
          end
        end else if (model.enabled && model.selection_queue.size() == 0 && model.abort_queue.size() == 0) begin
          int id;
          if (model.script.size() != 0) begin
            serve_plan = model.script.pop_front();
            begin_reselect(serve_plan.target);
          end else if (model.random_targets && random.chance(model.reselect_permille)) begin
            id = model.pick_target();
            if (id >= 0) begin
              serve_random = 1;
              begin_reselect(id);
            end
          end
        end
      end
      if (serve_target >= 0 && !interrupt) serve();
    end
  end

endmodule
