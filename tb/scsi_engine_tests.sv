// Test sequences of the scsi_engine testbench, chosen by +test=NAME
`timescale 1ns/1ps

module scsi_engine_tests (
  input  logic        core_clk,
  input  logic        reg_clk,
  output logic        core_rst_n = 0,
  output logic        reg_rst_n = 0,
  output logic        reset_done = 0,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata,
  input  logic        csr_ack
);

  import scsi_bench_pkg::*;
  import channel_model_pkg::*;

  register_port_bfm u_reg (
    .clk        (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .csr_ack    (csr_ack)
  );

  string       test_name = "workload";
  int          seed = 1;
  bench_random random;
  bench_random reset_random;
  bit          traffic_stop = 0;
  int          lun_count = 1;
  int          target_count = 1;
  bit          enable_bits[2] = '{0, 0};

  // waits

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  function automatic bit channel_idle(int channel);
    channel_model model = channels[channel];
    return model.idle() && !model.bus_busy && model.host_backlog == 0 && model.script.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 400000);
    int waited = 0;
    while (!(channel_idle(0) && channel_idle(1))) begin
      core_cycles(16);
      waited += 16;
      if (waited > limit) begin
        bench_error("traffic did not finish");
        $display("%s", channels[0].state());
        $display("%s", channels[1].state());
        return;
      end
    end
    core_cycles(32);
  endtask

  task automatic wait_completed(task_record records[$], int limit = 400000);
    int waited = 0;
    foreach (records[index]) begin
      while (!records[index].completed) begin
        core_cycles(8);
        waited += 8;
        if (waited > limit) begin
          bench_error($sformatf("%s never completed", records[index].name()));
          return;
        end
      end
    end
  endtask

  task automatic wait_delivered(task_record records[$], int limit = 200000);
    int waited = 0;
    foreach (records[index]) begin
      while (!records[index].delivered && !records[index].complete_expected) begin
        core_cycles(8);
        waited += 8;
        if (waited > limit) begin
          bench_error($sformatf("%s never reached its target", records[index].name()));
          return;
        end
      end
    end
  endtask

  // resets

  task automatic core_reset_released();
    foreach (channels[channel]) channels[channel].core_reset();
    enable_bits = '{0, 0};
  endtask

  task automatic power_up(real length);
    void'($value$plusargs("power_up_ns=%f", length));
    core_rst_n = 0;
    reg_rst_n = 0;
    #(length - $realtime);
    core_rst_n = 1;
    reg_rst_n = 1;
    core_reset_released();
    core_cycles(4);
    reset_done = 1;
  endtask

  // both, core alone or register alone, released just after a clock edge
  task automatic reset_pulse(bit core, bit register, real length);
    if (core) core_rst_n = 0;
    if (register) reg_rst_n = 0;
    #(length);
    if (core) begin
      core_rst_n = 1;
      core_reset_released();
    end
    if (register) reg_rst_n = 1;
  endtask

  // registers

  task automatic nexus_write(int channel, int index, word_t value);
    u_reg.write(nexus_address(channel, index), value);
    channels[channel].nexus[index] = value & 32'hFFFF_BF00;
  endtask

  function automatic word_t nexus_expected(int channel, int index);
    channel_model model = channels[channel];
    return model.nexus[index] | word_t'(model.outstanding[index / 16][index % 16]);
  endfunction

  task automatic add_target(int channel, int target, int offset, int luns = 1, int depth = 63);
    channel_model model = channels[channel];
    model.present[target] = 1;
    model.offset[target] = offset;
    model.period[target] = octet_t'(random.range(8, 12));
    model.wide[target] = random.chance(800);
    for (int lun = 0; lun < luns; lun++) begin
      model.depth[target][lun] = depth;
      nexus_write(channel, 16 * target + lun,
                  lun == 0 ? {8'(offset), model.period[target], model.wide[target], 1'b0, 6'(depth), 8'h00}
                           : {16'(random.next()), random.chance(500), 1'b0, 6'(depth), 8'h00});
    end
  endtask

  task automatic set_control(int channel, bit [3:0] own_id, bit qas);
    channel_model model = channels[channel];
    model.config_changing = 1;
    model.own_id = own_id;
    model.qas = qas;
    u_reg.write(channel_register(channel, REG_CONTROL), {27'h0, qas, own_id});
    core_cycles(10);
    model.config_changing = 0;
  endtask

  // enabling a channel resets its bus first
  task automatic enable(bit channel0, bit channel1);
    int resets[2];
    bit wanted[2] = '{channel0, channel1};
    foreach (channels[channel]) begin
      resets[channel] = channels[channel].bus_resets;
      if (wanted[channel] && !enable_bits[channel]) begin
        channels[channel].enabled = 1;
        channels[channel].bus_reset_expected = 1;
      end
    end
    u_reg.write(REG_ENABLE, {30'h0, channel1, channel0});
    foreach (channels[channel]) begin
      int waited = 0;
      if (wanted[channel] && !enable_bits[channel])
        while (channels[channel].bus_resets == resets[channel]) begin
          core_cycles(8);
          waited += 8;
          if (waited > 4000) begin
            bench_error($sformatf("channel %0d: no bus reset after it was enabled", channel));
            break;
          end
        end
      if (!wanted[channel] && enable_bits[channel]) begin
        core_cycles(4);
        channels[channel].enabled = 0;
      end
      enable_bits[channel] = wanted[channel];
    end
  endtask

  task automatic check_quiet_registers(int channel);
    channel_model model = channels[channel];
    u_reg.check(channel_register(channel, REG_STATUS), word_t'(model.tags_in_use()) << 8);
    u_reg.check(channel_register(channel, REG_CRC_ERR), word_t'(model.crc_errors));
    u_reg.check(channel_register(channel, REG_PAR_ERR), word_t'(model.parity_errors));
    u_reg.check(channel_register(channel, REG_PROT_ERR), word_t'(model.protocol_errors));
    u_reg.check(channel_register(channel, REG_CONTROL), {27'h0, model.qas, model.own_id});
    foreach (model.present[target])
      for (int lun = 0; lun < 16; lun++)
        if (model.depth[target][lun] != 0)
          u_reg.check(nexus_address(channel, 16 * target + lun), nexus_expected(channel, 16 * target + lun));
  endtask

  task automatic clear_errors(int channel);
    u_reg.write(channel_register(channel, REG_ERR_CLEAR), random.next());
    channels[channel].crc_errors = 0;
    channels[channel].parity_errors = 0;
    channels[channel].protocol_errors = 0;
  endtask

  // traffic

  function automatic task_record random_task(int channel, int length_max, int luns = 1);
    channel_model model = channels[channel];
    int targets[$];
    int target;
    int lun;
    bit read;
    int length;
    foreach (model.present[id]) if (model.present[id]) targets.push_back(id);
    target = targets[model.random.range(0, targets.size() - 1)];
    lun = model.random.range(0, luns - 1);
    read = model.random.chance(500);
    length = model.random.chance(50) ? 0 : model.random.range(1, length_max);
    return model.make_task(target, lun, read, length);
  endfunction

  // keeps up to "window" tasks open until "count" have been given
  task automatic random_traffic(int channel, int count, int window, int length_max, int luns = 1);
    channel_model model = channels[channel];
    for (int index = 0; index < count && !traffic_stop; index++) begin
      while (model.live.size() + model.pending_commands.size() >= window && !traffic_stop) core_cycles(8);
      if (traffic_stop) break;
      model.submit(random_task(channel, length_max, luns));
      core_cycles(model.random.range(1, 40));
    end
  endtask

  function automatic void traffic_knobs(int channel, int stall);
    channel_model model = channels[channel];
    model.random_targets = 1;
    model.command_gap_permille = stall;
    model.completion_stall_permille = stall;
    model.write_stall_permille = stall;
    model.read_stall_permille = stall;
    model.req_gap_permille = stall / 2;
  endfunction

  function automatic void quiet_knobs(int channel);
    channel_model model = channels[channel];
    model.random_targets = 0;
    model.command_gap_permille = 0;
    model.completion_stall_permille = 0;
    model.write_stall_permille = 0;
    model.read_stall_permille = 0;
    model.req_gap_permille = 0;
    model.arbitration_lost_permille = 0;
    model.resel_on_arbitration_permille = 0;
    model.continue_after_command_permille = 0;
  endfunction

  task automatic standard_setup(int targets, int luns);
    lun_count = luns;
    target_count = targets;
    foreach (channels[channel]) begin
      for (int target = 0; target < targets; target++)
        add_target(channel, target + (target >= 7 ? 1 : 0), random.range(2, 32), luns);
      set_control(channel, channel == 0 ? 4'd7 : 4'd6, random.chance(500));
    end
    enable(1, 1);
  endtask

  // runs

  task automatic test_workload();
    task_record records[2][$];
    power_up(300.0);
    foreach (channels[channel]) begin
      for (int target = 0; target < 3; target++) add_target(channel, target, 32);
      set_control(channel, channel == 0 ? 4'd7 : 4'd6, channel);
      quiet_knobs(channel);
      channels[channel].out_request_delay = 48;
      channels[channel].connect_delay = 16;
    end
    enable(1, 1);
    for (int stage = 0; stage < 2; stage++) begin
      foreach (channels[channel]) begin
        channel_model model = channels[channel];
        bit read = (channel == 0) ^ (stage == 1);
        model.measure = 1;
        records[channel].delete();
        for (int target = 0; target < 2; target++) begin
          task_record record = model.make_task(target, 0, read, 16384, 0);
          records[channel].push_back(record);
          model.submit(record);
        end
      end
      wait_delivered(records[0]);
      wait_delivered(records[1]);
      foreach (channels[channel])
        for (int index = 0; index < records[channel].size(); index++) begin
          task_record record = records[channel][index];
          channel_model model = channels[channel];
          model.add_plan(record.target, '{model.step(record.read ? STEP_READ : STEP_WRITE, record, 16384),
                                          model.step(STEP_STATUS, record, 0, 8'h00)});
        end

      // both channels are connected and hold two tags each
      core_cycles(600);
      foreach (channels[channel])
        u_reg.check(channel_register(channel, REG_STATUS), 32'h0000_0201, 32'h0001_FF01);
      wait_idle();
    end
    begin
      int lowest = 1000;
      int loop = 0;
      foreach (channels[channel])
        for (int direction = 0; direction < 2; direction++) begin
          channel_model model = channels[channel];
          int permille = model.stream_cycles[direction] == 0 ? 0 :
                         int'((longint'(model.stream_words[direction]) * 1000) / model.stream_cycles[direction]);
          $display("channel %0d %s: %0d words in %0d cycles", channel, direction == 0 ? "out" : "in",
                   model.stream_words[direction], model.stream_cycles[direction]);
          if (permille < lowest) lowest = permille;
          if (model.loop_max > loop) loop = model.loop_max;
        end
      $display("FIGURE stream_permille %0d", lowest);
      $display("FIGURE credit_loop_cycles %0d", loop);
    end
    foreach (channels[channel]) check_quiet_registers(channel);
  endtask

  // host buffers at every alignment, odd lengths and many data IUs per task
  task automatic unaligned_traffic();
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      traffic_knobs(channel, 200);
      model.iu_min = 1;
      model.iu_max = 700;
      model.early_status_permille = 40;
      model.arbitration_lost_permille = 150;
      model.reselect_permille = 150;
    end
    fork
      random_traffic(0, 28, 12, 6000, 2);
      random_traffic(1, 28, 12, 6000, 2);
    join
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);
  endtask

  task automatic test_unaligned();
    power_up(260.0);
    standard_setup(5, 2);
    unaligned_traffic();
  endtask

  // directed orderings on one channel
  task automatic ordering_cases(int channel);
    channel_model model = channels[channel];
    task_record first, second, third, timed_out;
    task_record fillers[$];

    // a write task disconnects after part of its data, another target's write comes between
    first = model.make_task(1, 0, 0, 3000, 1);
    second = model.make_task(2, 0, 0, 2000, 3);
    model.submit(first);
    model.submit(second);
    wait_delivered('{first, second});
    model.add_plan(1, '{model.step(STEP_WRITE, first, 1001)});
    model.add_plan(2, '{model.step(STEP_WRITE, second, 2000), model.step(STEP_STATUS, second, 0, 8'h00)});
    model.add_plan(1, '{model.step(STEP_WRITE, first, 1999), model.step(STEP_STATUS, first, 0, 8'h02)});
    wait_idle();

    // a selection that times out after its command IU was framed
    timed_out = model.make_task(9, 0, 0, 512, 2);
    first = model.make_task(1, 0, 0, 1500, 1);
    model.submit(timed_out);
    model.submit(first);
    wait_delivered('{timed_out, first});
    model.add_plan(1, '{model.step(STEP_WRITE, first, 1500), model.step(STEP_STATUS, first, 0, 8'h00)});
    wait_idle();
    timed_out = model.make_task(9, 1, 1, 100, 0);
    first = model.make_task(2, 0, 1, 777, 3);
    model.submit(timed_out);
    model.submit(first);
    wait_delivered('{timed_out, first});
    model.add_plan(2, '{model.step(STEP_READ, first, 777), model.step(STEP_STATUS, first, 0, 8'h00)});
    wait_idle();

    // writes reselected in the opposite order of their commands
    first = model.make_task(1, 0, 0, 901, 1);
    second = model.make_task(2, 0, 0, 1102, 2);
    model.submit(first);
    model.submit(second);
    wait_delivered('{first, second});
    model.add_plan(2, '{model.step(STEP_WRITE, second, 1102)});
    model.add_plan(1, '{model.step(STEP_WRITE, first, 901)});
    model.add_plan(1, '{model.step(STEP_STATUS, first, 0, 8'h00)});
    model.add_plan(2, '{model.step(STEP_STATUS, second, 0, 8'h00)});
    wait_idle();

    // interleaved reads
    first = model.make_task(1, 0, 1, 2000, 3);
    second = model.make_task(2, 0, 1, 1500, 1);
    third = model.make_task(1, 0, 1, 701, 2);
    model.submit(first);
    model.submit(second);
    model.submit(third);
    wait_delivered('{first, second, third});
    model.add_plan(2, '{model.step(STEP_READ, second, 500)});
    model.add_plan(1, '{model.step(STEP_READ, third, 300), model.step(STEP_READ, first, 1000)});
    model.add_plan(2, '{model.step(STEP_READ, second, 1000), model.step(STEP_STATUS, second, 0, 8'h00)});
    model.add_plan(1, '{model.step(STEP_READ, first, 1000), model.step(STEP_READ, third, 401),
                        model.step(STEP_STATUS, third, 0, 8'h00), model.step(STEP_STATUS, first, 0, 8'h08)});
    wait_idle();

    // short IUs back to back in one DATA IN phase, a write last, each missing the context cache
    for (int index = 0; index < 13; index++) begin
      task_record record = model.make_task(2, 0, 1, 64, index % 4);
      model.submit(record);
      fillers.push_back(record);
    end
    first = model.make_task(1, 0, 1, 600, 1);
    second = model.make_task(1, 0, 1, 800, 2);
    third = model.make_task(1, 0, 0, 500, 3);
    model.submit(first);
    model.submit(second);
    model.submit(third);
    wait_delivered('{first, second, third});
    wait_delivered(fillers);
    begin
      iu_step steps[$];
      foreach (fillers[index]) steps.push_back(model.step(STEP_READ, fillers[index], 1));
      model.add_plan(2, steps);
    end
    model.add_plan(1, '{model.step(STEP_READ, first, 1), model.step(STEP_READ, second, 3),
                        model.step(STEP_WRITE, third, 48)});

    // another target reselects as soon as the bus is free after two short reads
    timed_out = model.make_task(2, 0, 1, 400, 0);
    model.submit(timed_out);
    wait_delivered('{timed_out});
    model.add_plan(1, '{model.step(STEP_READ, first, 2), model.step(STEP_READ, second, 4)});
    begin
      iu_step steps[$];
      foreach (fillers[index]) steps.push_back(model.step(STEP_READ, fillers[index], 1));
      model.add_plan(2, steps);
    end
    model.add_plan(1, '{model.step(STEP_READ, first, 2), model.step(STEP_READ, second, 4)});
    model.add_plan(2, '{model.step(STEP_READ, timed_out, 400), model.step(STEP_STATUS, timed_out, 0, 8'h00)});
    begin
      iu_step steps[$];
      foreach (fillers[index]) steps.push_back(model.step(STEP_STATUS, fillers[index], 0, 8'h00));
      model.add_plan(2, steps);
    end
    model.add_plan(1, '{model.step(STEP_READ, first, 595), model.step(STEP_READ, second, 789),
                        model.step(STEP_WRITE, third, 452), model.step(STEP_STATUS, first, 0, 8'h00),
                        model.step(STEP_STATUS, second, 0, 8'h00), model.step(STEP_STATUS, third, 0, 8'h00)});
    wait_idle_channel(channel, 40000);

    // read and write of one target in one connection
    first = model.make_task(1, 0, 0, 603, 1);
    second = model.make_task(1, 0, 1, 605, 2);
    model.submit(first);
    model.submit(second);
    wait_delivered('{first, second});
    model.add_plan(1, '{model.step(STEP_READ, second, 605), model.step(STEP_WRITE, first, 603),
                        model.step(STEP_STATUS, first, 0, 8'h00), model.step(STEP_STATUS, second, 0, 8'h00)});
    wait_idle();

    // Six status IUs in one connection with the completion stream held. Three messages fill the path
    // to the host, the fourth holds the task engine, and the fifth L_Q waits while the first word of
    // the sixth has come. The stream is let go in a pause after that word.
    fillers.delete();
    for (int index = 0; index < 6; index++) begin
      task_record record = model.make_task(1, 0, 1, 8 * index, index % 4);
      model.submit(record);
      fillers.push_back(record);
    end
    wait_delivered(fillers);
    wait_idle_bus(channel);
    model.completion_stall_permille = 1000;
    begin
      iu_step last = model.step(STEP_STATUS, fillers[5], 0, 8'h02);
      iu_step steps[$];
      last.pause = 40;
      last.release_completions = 1;
      for (int index = 0; index < 5; index++) steps.push_back(model.step(STEP_STATUS, fillers[index], 0, 8'h00));
      steps.push_back(last);
      model.add_plan(1, steps);
    end
    wait_idle();
  endtask

  task automatic add_fixed_target(int channel, int target, int offset, octet_t period, bit wide);
    channel_model model = channels[channel];
    model.present[target] = 1;
    model.offset[target] = offset;
    model.period[target] = period;
    model.wide[target] = wide;
    model.depth[target][0] = 63;
    nexus_write(channel, 16 * target, {8'(offset), period, wide, 1'b0, 6'd63, 8'h00});
  endtask

  // Target 5 disconnects while a read command for target 3 waits to be framed, and reselects 8, 9 or
  // 10 cycles after bus free. Its first REQ comes at the earliest time allowed, 8 cycles after resel,
  // and must find target 5's period and width at the pins. The selection of target 3 that follows is
  // checked in the same way.
  task automatic settings_at_quick_reselection(int channel);
    channel_model model = channels[channel];
    task_record reader;
    task_record others[$];
    iu_step steps[$];

    add_fixed_target(channel, 3, 16, 8'd10, 0);
    add_fixed_target(channel, 5, 30, 8'd22, 1);
    reader = model.make_task(5, 0, 1, 3 * 280 + 40, 2);
    model.submit(reader);
    wait_delivered('{reader});
    wait_idle_bus(channel);

    // the first REQ comes one cycle after the phase is set
    model.connect_delay = 7;
    model.settings_at_first_req = 1;
    for (int gap = 8; gap <= 10; gap++) begin
      task_record other = model.make_task(3, 0, 1, 32, gap % 4);
      model.add_plan(5, '{model.step(STEP_READ, reader, 256)});
      wait_plans_taken(channel);
      model.submit(other);
      model.add_plan(5, '{model.step(STEP_READ, reader, 24)});
      model.reselect_gap = gap;
      wait_plans_taken(channel);
      model.reselect_gap = 0;
      wait_delivered('{other}, 4000);
      wait_idle_bus(channel);
      others.push_back(other);
    end
    model.settings_at_first_req = 0;
    model.connect_delay = 0;

    model.add_plan(5, '{model.step(STEP_READ, reader, 40), model.step(STEP_STATUS, reader, 0, 8'h00)});
    foreach (others[index]) begin
      steps.push_back(model.step(STEP_READ, others[index], 32));
      steps.push_back(model.step(STEP_STATUS, others[index], 0, 8'h00));
    end
    model.add_plan(3, steps);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  task automatic test_ordering();
    power_up(250.0);
    foreach (channels[channel]) begin
      add_target(channel, 1, 16, 1);
      add_target(channel, 2, 24, 1);
      channels[channel].depth[9][0] = 63;
      channels[channel].depth[9][1] = 63;
      nexus_write(channel, 16 * 9, {8'd16, 8'd10, 1'b1, 1'b0, 6'd63, 8'h00});
      nexus_write(channel, 16 * 9 + 1, {8'd16, 8'd10, 1'b1, 1'b0, 6'd63, 8'h00});
      set_control(channel, 4'd7, 0);
      quiet_knobs(channel);
    end
    enable(1, 1);
    fork
      ordering_cases(0);
      ordering_cases(1);
    join
    settings_at_quick_reselection(0);
    foreach (channels[channel]) check_quiet_registers(channel);
  endtask

  task automatic test_contexts();
    task_record aborts[2][$];
    power_up(300.0);
    standard_setup(6, 2);
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      quiet_knobs(channel);
      model.iu_max = 512;
      model.early_status_permille = 30;
      model.reselect_permille = 60;
      model.continue_permille = 400;
      for (int index = 0; index < 40; index++) begin
        model.submit(random_task(channel, 3000, 2));
      end
    end
    foreach (channels[channel]) begin
      task_record records[$];
      foreach (channels[channel].by_serial[serial]) records.push_back(channels[channel].by_serial[serial]);
      wait_delivered(records);
    end
    wait_idle_bus(0);
    wait_idle_bus(1);
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      check_quiet_registers(channel);

      // aborts of held tasks, one of them twice, and of a tag not in use
      for (int index = 0; index < 3; index++) begin
        task_record record = model.live[random.range(0, model.live.size() - 1)];
        if (record.frozen) continue;
        record.frozen = 1;
        model.submit_abort(record);
        if (index == 0) model.submit_abort(record);
        aborts[channel].push_back(record);
      end
      for (int tag = 0; tag < 256; tag++)
        if (model.host_by_tag[tag] == null && model.bus_by_tag[tag] == null) begin
          model.submit_abort(null, tag);
          break;
        end
    end
    core_cycles(2000);
    foreach (channels[channel]) begin
      channels[channel].random_targets = 1;
      channels[channel].command_gap_permille = 100;
      channels[channel].completion_stall_permille = 100;
      channels[channel].read_stall_permille = 100;
      channels[channel].write_stall_permille = 100;
      channels[channel].resel_on_arbitration_permille = 300;
      channels[channel].continue_after_command_permille = 300;
    end
    fork
      random_traffic(0, 20, 30, 3000, 2);
      random_traffic(1, 20, 30, 3000, 2);
    join
    wait_idle();
    foreach (channels[channel]) begin
      for (int index = 0; index < aborts[channel].size(); index++)
        if (aborts[channel][index].abort_pending)
          bench_error($sformatf("channel %0d: no ABORT TASK reached %s", channel, aborts[channel][index].name()));
      check_quiet_registers(channel);
    end
    abort_after_bus_reset(0, 1);
  endtask

  // Five read tasks held by a target, the completion stream held, and a bus reset from the target.
  // The engine then ends every task with 04h, which waits on the stream. An ABORT of one of the tasks,
  // offered once the reset has ended, must still be taken within 100 cycles, since the abort queue is
  // empty.
  task automatic abort_after_bus_reset(int channel, int target);
    channel_model model = channels[channel];
    task_record records[$];
    int waited = 0;
    int taken;
    string where = $sformatf("the clean-up of a bus reset with five read tasks of target %0d", target);

    quiet_knobs(channel);
    for (int index = 0; index < 5; index++) begin
      task_record record = model.make_task(target, 0, 1, 100 + 20 * index, index % 4);
      model.submit(record);
      records.push_back(record);
    end
    wait_delivered(records);
    wait_idle_bus(channel);

    model.completion_stall_permille = 1000;
    target_reset(channel, where);
    core_cycles(24);
    taken = model.commands_taken;
    model.submit_abort(records[2]);
    while (model.commands_taken == taken && waited < 100) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 100)
      bench_error($sformatf("channel %0d: an ABORT was not taken within 100 cycles in %s with the completion stream held, though the abort queue had room",
                            channel, where));
    core_cycles(200);
    model.completion_stall_permille = 0;
    wait_completed(records, 20000);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // targets hold their tasks, nothing moves
  task automatic wait_idle_bus(int channel);
    channel_model model = channels[channel];
    int waited = 0;
    while (model.bus_busy || model.pending_commands.size() != 0 || model.awaiting_accept.size() != 0) begin
      core_cycles(8);
      waited += 8;
      if (waited > 100000) begin
        bench_error($sformatf("channel %0d: bus did not settle", channel));
        return;
      end
    end
    core_cycles(64);
  endtask

  task automatic test_tags();
    channel_model model = channels[0];
    channel_model other = channels[1];
    task_record records[$];
    task_record last, blocked, behind;
    power_up(300.0);
    for (int lun = 0; lun < 4; lun++) model.depth[1][lun] = 63;
    add_target(0, 1, 16, 4, 63);
    add_target(0, 2, 16, 1, 63);
    add_target(1, 1, 16, 1, 2);
    add_target(1, 2, 16, 1, 63);
    set_control(0, 4'd7, 1);
    set_control(1, 4'd7, 0);
    quiet_knobs(0);
    quiet_knobs(1);
    model.command_gap_permille = 50;
    enable(1, 1);

    // 256 tasks, the 257th waits for a free tag
    for (int index = 0; index < 256; index++) begin
      task_record record = model.make_task(index < 252 ? 1 : 2, index < 252 ? index / 63 : 0,
                                           random.chance(500), random.chance(700) ? 0 : random.range(1, 64));
      model.submit(record);
      records.push_back(record);
    end

    // channel 1: the queue depth of a LUN holds back its command and the one behind it
    for (int index = 0; index < 2; index++) other.submit(other.make_task(1, 0, 0, 16));
    blocked = other.make_task(1, 0, 1, 32);
    behind = other.make_task(2, 0, 1, 32);
    other.submit(blocked);
    other.submit(behind);

    wait_delivered(records);
    wait_idle_bus(0);
    u_reg.check(channel_register(0, REG_STATUS), 32'h0001_0000);
    last = model.make_task(2, 0, 1, 40);
    model.submit(last);
    core_cycles(600);
    if (last.taken) bench_error("channel 0: a 257th task was taken with every tag in use");
    if (blocked.taken || behind.taken) bench_error("channel 1: a task was taken beyond the queue depth");
    model.add_plan(records[17].target, '{model.step(STEP_STATUS, records[17], 0, 8'h00)});
    other.add_plan(1, '{model.step(STEP_WRITE, other.live[0], 16), model.step(STEP_STATUS, other.live[0], 0, 8'h00)});
    wait_delivered('{last, blocked, behind});
    foreach (channels[channel]) begin
      channels[channel].random_targets = 1;
      channels[channel].early_status_permille = 300;
      channels[channel].reselect_permille = 300;
      channels[channel].completion_stall_permille = 100;
    end
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);

    new_tasks_in_bus_reset(0);
    admission_in_bus_reset(1);
  endtask

  // The reset comes at every cycle from 0 to 24 after the first NEW TASK is taken, with the commands
  // back to back, so that it meets each step of the admission of the second and third.
  task automatic admission_in_bus_reset(int channel);
    bit sent = 0;
    quiet_knobs(channel);
    add_target(channel, 12, 16, 2);
    for (int delay = 0; delay <= 24 && !sent; delay++) tasks_meet_bus_reset(channel, 0, delay, sent);
  endtask

  // The target resets the bus while NEW TASKs are offered back to back, and while the host spreads
  // their beats 6 cycles apart, at two delays each within the intake of a command.
  task automatic new_tasks_in_bus_reset(int channel);
    int cases[4][2] = '{'{0, 4}, '{0, 10}, '{6, 2}, '{6, 9}};
    bit sent = 0;
    quiet_knobs(channel);
    add_target(channel, 12, 16, 2);
    foreach (cases[index])
      if (!sent) tasks_meet_bus_reset(channel, cases[index][0], cases[index][1], sent);
  endtask

  // Targets 1 and 2 hold four tasks, and three NEW TASKs of target 12 are offered. The target resets the
  // bus "delay" cycles after the first of them is taken, and every held task must end with 04h. A task
  // that the reset meets in the intake may end with 04h too, but must then never be sent, since its tag
  // is free again. Otherwise it goes on as a task taken after the clean-up.
  task automatic tasks_meet_bus_reset(int channel, int gap, int delay, output bit sent);
    channel_model model = channels[channel];
    task_record held[$];
    task_record offered[$];
    task_record ended[$];
    iu_step steps[$];
    int waited = 0;
    string where = $sformatf("a bus reset %0d cycles after the first NEW TASK was taken, beats %0d cycles apart", delay,
                             gap);

    for (int index = 0; index < 4; index++) begin
      task_record record = model.make_task(1 + index % 2, 0, 1, 0, index % 4);
      model.submit(record);
      held.push_back(record);
    end
    wait_delivered(held);
    wait_idle_bus(channel);

    model.reset_race_window = 1;
    model.command_beat_gap = gap;
    for (int index = 0; index < 3; index++) begin
      task_record record = model.make_task(12, 1, 1, 0, index % 4);
      model.submit(record);
      offered.push_back(record);
    end
    while (!offered[0].taken && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(delay);
    target_reset(channel, where);
    wait_completed(held, 4000);

    // Each offered task ends in the reset or reaches its target. The clean-up takes about 800 cycles,
    // and a task that it ended must not go out after it either.
    waited = 0;
    while (waited < 8000) begin
      bit open = 0;
      foreach (offered[index]) begin
        if (offered[index].completed && !offered[index].delivered && !(offered[index] inside {ended}))
          ended.push_back(offered[index]);
        open |= !offered[index].completed && !offered[index].delivered;
      end
      if (!open && waited >= 1200) break;
      core_cycles(8);
      waited += 8;
    end
    model.reset_race_window = 0;
    model.command_beat_gap = 0;

    sent = 0;
    foreach (ended[index])
      if (ended[index].delivered) begin
        bench_error($sformatf("channel %0d: %s ended with 04h in %s and was then sent on tag %0d: %s", channel,
                              ended[index].name(), where, ended[index].bus_tag,
                              "every task ends at a bus reset, and its tag is free again"));
        sent = 1;
      end
    if (sent) begin
      target_reset(channel, where);
      wait_idle_channel(channel, 20000);
      return;
    end
    foreach (offered[index])
      if (offered[index].delivered && !offered[index].complete_expected)
        steps.push_back(model.step(STEP_STATUS, offered[index], 0, 8'h00));
    if (steps.size() != 0) model.add_plan(12, steps);
    wait_completed(offered, 8000);
    end_open_tasks(channel, offered);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  task automatic wait_until_moved(task_record record, int limit = 100000);
    int waited = 0;
    while (record.moved == 0 && waited < limit) begin
      core_cycles(8);
      waited += 8;
    end
    if (record.moved == 0) bench_error($sformatf("%s never started its data", record.name()));
  endtask

  // the protocol models' findings, channel 0 with every tag but one in use
  task automatic findings_tags();
    channel_model model = channels[0];
    task_record held[$];
    task_record first, second, third, fourth, big;
    for (int index = 0; index < 255; index++) begin
      task_record record = model.make_task(index < 252 ? 2 : 3, index < 252 ? index / 63 : 0,
                                           random.chance(500), random.range(0, 64));
      if (index == 252) begin
        record = model.make_task(3, 0, 1, 60000, 1);
        big = record;
      end
      model.submit(record);
      held.push_back(record);
    end
    wait_delivered(held);
    wait_idle_bus(0);

    // a new task on the tag of a task just completed finds its own pointer
    first = model.make_task(1, 0, 1, 500, 1);
    model.submit(first);
    wait_delivered('{first});
    model.add_plan(1, '{model.step(STEP_READ, first, 500), model.step(STEP_STATUS, first, 0, 8'h00)});
    wait_completed('{first});
    second = model.make_task(1, 0, 1, 700, 3);
    model.submit(second);
    wait_delivered('{second});
    wait_idle_bus(0);
    if (second.tag != first.tag)
      bench_error($sformatf("channel 0: the only free tag was %0d, the task got %0d", first.tag, second.tag));
    model.add_plan(1, '{model.step(STEP_READ, second, 700), model.step(STEP_STATUS, second, 0, 8'h02)});
    wait_completed('{second});

    // an ABORT that reaches the tag after it was given again
    third = model.make_task(1, 0, 1, 300, 2);
    model.submit(third);
    wait_delivered('{third});
    wait_idle_bus(0);
    model.completion_stall_permille = 1000;
    model.add_plan(1, '{model.step(STEP_READ, third, 300), model.step(STEP_STATUS, third, 0, 8'h08)});
    model.add_plan(3, '{model.step(STEP_READ, big, 60000)});
    wait_until_moved(big);
    fourth = model.make_task(1, 0, 1, 200, 0);
    model.submit(fourth);
    while (!fourth.taken) core_cycles(8);
    model.submit_abort(fourth, third.tag);
    core_cycles(400);
    model.completion_stall_permille = 0;
    wait_completed('{third, fourth});
    model.add_plan(3, '{model.step(STEP_STATUS, big, 0, 8'h00)});
    wait_completed('{big});

    // A data L_Q longer than the rest of the oldest task, whose context was reloaded from table C,
    // is a protocol error, and the bus reset ends the other held tasks.
    model.add_plan(held[0].target, '{model.step(STEP_TOO_LONG, held[0], 4)});
    wait_idle_channel(0);
    check_quiet_registers(0);
    too_long_read_keeps_burst_limit(0, 1, 2);

    // the L_Q queue cases on this channel too
    status_behind_waiting_reads(0, 1);
    short_reads_behind_held_completions(0, 4, 1, 12, 600);
    short_reads_behind_held_completions(0, 6, 2, 16, 3000);
  endtask

  // A read task's data L_Q longer than the rest of the task, with its context pushed out of the cache,
  // is a protocol error and sends no TRANSFER IN. It must not take up one of the four bursts that may
  // wait on a held read stream, so a held run of read IUs must see as many TRANSFER IN messages after the
  // error as before it.
  task automatic too_long_read_keeps_burst_limit(int channel, int target, int other);
    channel_model model = channels[channel];
    task_record records[$];
    int earlier, later;

    transfers_in_while_held(channel, other, earlier);
    for (int index = 0; index < 10; index++) begin
      task_record record = model.make_task(target, 0, 1, 40, index % 4);
      model.submit(record);
      records.push_back(record);
    end
    wait_delivered(records);
    wait_idle_bus(channel);
    model.add_plan(target, '{model.step(STEP_TOO_LONG, records[0], 4)});
    wait_idle_channel(channel);
    check_quiet_registers(channel);
    transfers_in_while_held(channel, other, later);
    if (later != earlier)
      bench_error($sformatf("channel %0d: %0d TRANSFER IN messages on a held read stream after a read's data L_Q %s, %0d before it",
                            channel, later, "longer than its task", earlier));
  endtask

  // Six read IUs of 8 bytes in one connection with the read stream held, and the TRANSFER IN messages
  // that the host sees before it takes a read word.
  task automatic transfers_in_while_held(int channel, int target, output int count);
    channel_model model = channels[channel];
    task_record records[$];
    iu_step steps[$];
    int first;
    int seen;
    string where = $sformatf("six read IUs of target %0d with the read stream held", target);

    for (int index = 0; index < 6; index++) begin
      task_record record = model.make_task(target, 0, 1, 8, index % 4);
      model.submit(record);
      records.push_back(record);
      steps.push_back(model.step(STEP_READ, record, 8));
    end
    wait_delivered(records);
    wait_idle_bus(channel);

    model.read_hold = 1;
    first = model.words_in;
    seen = model.transfers_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    wait_words_in(channel, first, 6 * 8, where);
    core_cycles(300);
    count = model.transfers_in - seen;
    model.read_hold = 0;
    wait_plans_served(channel);

    steps.delete();
    foreach (records[index]) steps.push_back(model.step(STEP_STATUS, records[index], 0, 8'h00));
    model.add_plan(target, steps);
    wait_completed(records, 8000);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // channel 1: aborts before a selection and with a selection that times out, a bus reset in a write IU
  task automatic findings_aborts();
    channel_model model = channels[1];
    task_record first, second, third, fourth;

    // an ABORT of a task whose command is still queued
    first = model.make_task(1, 0, 1, 30000, 2);
    model.submit(first);
    wait_delivered('{first});
    model.add_plan(1, '{model.step(STEP_READ, first, 30000)});
    wait_until_moved(first);
    second = model.make_task(2, 0, 0, 100, 1);
    model.submit(second);
    while (!second.accepted) core_cycles(8);
    model.submit_abort(second);
    model.add_plan(1, '{model.step(STEP_STATUS, first, 0, 8'h00)});
    wait_idle_channel(1);
    if (!second.aborted) bench_error("channel 1: the queued task was not aborted");

    // the selection of an ABORT TASK times out: protocol error and bus reset
    first = model.make_task(4, 0, 0, 64, 0);
    second = model.make_task(1, 0, 1, 64, 0);
    model.submit(first);
    model.submit(second);
    wait_delivered('{first, second});
    wait_idle_bus(1);
    model.present[4] = 0;
    first.frozen = 1;
    model.submit_abort(first);
    wait_idle_channel(1, 20000);
    model.present[4] = 1;
    check_quiet_registers(1);

    // a bus reset after the REQs of a write IU and before its first word
    third = model.make_task(1, 0, 0, 8, 2);
    model.submit(third);
    wait_delivered('{third});
    model.write_stall_permille = 1000;
    fourth = model.make_task(2, 0, 1, 40, 1);
    model.submit(fourth);
    wait_delivered('{fourth});
    begin
      iu_step step = model.step(STEP_WRITE, third, 4);
      step.cut = -1;
      model.add_plan(1, '{step});
    end
    while (model.bus_resets < 3) core_cycles(8);
    core_cycles(200);
    model.write_stall_permille = 0;
    wait_idle_channel(1);

    // an unknown opcode is taken and dropped
    model.submit_other(4'd3);
    model.submit_other(4'd0);
    first = model.make_task(2, 0, 1, 33, 3);
    model.submit(first);
    wait_delivered('{first});
    model.add_plan(2, '{model.step(STEP_READ, first, 33), model.step(STEP_STATUS, first, 0, 8'h00)});
    wait_idle_channel(1);
    check_quiet_registers(1);

    // a data L_Q longer than the rest of a task whose context is cached
    first = model.make_task(2, 0, 1, 100, 1);
    model.submit(first);
    wait_delivered('{first});
    begin
      iu_step step = model.step(STEP_TOO_LONG, first, 1);
      model.add_plan(2, '{model.step(STEP_READ, first, 60), step});
    end
    wait_idle_channel(1);
    check_quiet_registers(1);

    // an offset overrun on this channel too
    first = model.make_task(5, 0, 0, 64, 0);
    model.submit(first);
    wait_delivered('{first});
    model.add_plan(5, '{model.step(STEP_OVERRUN, first)});
    wait_idle_channel(1);
    check_quiet_registers(1);

    // a read IU cut by a bus reset while its L_Q waits behind held completions
    cut_behind_held_completions(1);

    // a third L_Q while one waits and the task engine is held
    status_behind_waiting_lq(1);

    // a status L_Q queued behind two data L_Qs of its task
    status_behind_waiting_reads(1, 3);

    // runs of short read IUs behind held completions, at offsets 12 and 48
    add_plain_target(1, 6, 48);
    short_reads_behind_held_completions(1, 1, 1, 8, 600);
    short_reads_behind_held_completions(1, 1, 2, 10, 600);
    short_reads_behind_held_completions(1, 6, 1, 14, 600);
    short_reads_behind_held_completions(1, 6, 2, 16, 3000);
  endtask

  function automatic octet_t status_value(int index);
    octet_t values[4] = '{8'h00, 8'h02, 8'h08, 8'h00};
    return values[index % 4];
  endfunction

  // Four status IUs with the completion stream held, then a 200-byte read IU cut after 20 of its words
  // by a bus reset. Three COMPLETE messages fill the path to the host and the fourth holds the task
  // engine, so the read L_Q waits. The stream is let go after the reset, and a 300-byte read must then
  // move only its own data.
  task automatic cut_behind_held_completions(int channel);
    channel_model model = channels[channel];
    task_record records[$];
    task_record cut, next;
    iu_step steps[$];
    iu_step step;
    int resets = model.bus_resets;

    for (int index = 0; index < 4; index++) begin
      task_record record = model.make_task(2, 0, 1, 8 * index, index % 4);
      model.submit(record);
      records.push_back(record);
    end
    cut = model.make_task(2, 0, 1, 200, 1);
    model.submit(cut);
    records.push_back(cut);
    wait_delivered(records);
    wait_idle_bus(channel);

    model.completion_stall_permille = 1000;
    for (int index = 0; index < 4; index++)
      steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index)));
    step = model.step(STEP_READ, cut, 200);
    step.cut = 25;
    steps.push_back(step);
    model.add_plan(2, steps);
    while (model.bus_resets == resets) core_cycles(8);
    core_cycles(100);
    model.completion_stall_permille = 0;
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);

    next = model.make_task(2, 0, 1, 300, 2);
    model.submit(next);
    wait_delivered('{next});
    model.add_plan(2, '{model.step(STEP_READ, next, 300), model.step(STEP_STATUS, next, 0, 8'h00)});
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // Six status IUs in one connection with the completion stream held. The fourth holds the task engine,
  // the fifth L_Q waits, and the sixth comes whole behind it. Every task must still complete with its
  // own status once the stream is let go. A task left open is ended with a bus reset, so the run goes on.
  task automatic status_behind_waiting_lq(int channel);
    channel_model model = channels[channel];
    task_record records[$];
    iu_step steps[$];

    for (int index = 0; index < 6; index++) begin
      task_record record = model.make_task(2, 0, 1, 8 * index, index % 4);
      model.submit(record);
      records.push_back(record);
    end
    wait_delivered(records);
    wait_idle_bus(channel);

    model.completion_stall_permille = 1000;
    for (int index = 0; index < 6; index++)
      steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index + 1)));
    model.add_plan(2, steps);
    while (model.script.size() != 0) core_cycles(8);
    wait_idle_bus(channel);
    model.completion_stall_permille = 0;
    wait_completed(records, 4000);
    end_open_tasks(channel, records);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // a bus reset ends the tasks left open
  task automatic end_open_tasks(int channel, task_record records[$]);
    channel_model model = channels[channel];
    int resets = model.bus_resets;
    int waited = 0;
    foreach (records[index])
      if (!records[index].completed) begin
        model.bus_reset_request = 1;
        while (model.bus_resets == resets && waited < 4000) begin
          core_cycles(8);
          waited += 8;
        end
        if (model.bus_resets == resets)
          bench_error($sformatf("channel %0d: no bus reset to end the open tasks", channel));
        break;
      end
  endtask

  // the target has reselected for every scripted connection
  task automatic wait_plans_taken(int channel, int limit = 20000);
    int waited = 0;
    while (channels[channel].script.size() != 0 && waited <= limit) begin
      core_cycles(8);
      waited += 8;
    end
    if (waited > limit) bench_error($sformatf("channel %0d: the target never reselected", channel));
  endtask

  // the scripted connections are served and the host has taken every burst
  task automatic wait_plans_served(int channel, int limit = 20000);
    channel_model model = channels[channel];
    int waited = 0;
    while (model.script.size() != 0 || model.host_backlog != 0) begin
      core_cycles(8);
      waited += 8;
      if (waited > limit) begin
        bench_error($sformatf("channel %0d: scripted connections not served", channel));
        $display("%s", model.state());
        return;
      end
    end
  endtask

  // a target that no earlier case has used, at a fixed period
  task automatic add_plain_target(int channel, int target, int offset);
    channel_model model = channels[channel];
    model.present[target] = 1;
    model.offset[target] = offset;
    model.period[target] = 8'd11;
    model.wide[target] = 1;
    model.depth[target][0] = 63;
    nexus_write(channel, 16 * target, {8'(offset), 8'd11, 1'b1, 1'b0, 6'd63, 8'h00});
  endtask

  function automatic int short_length(int index);
    int lengths[8] = '{5, 16, 7, 4, 13, 9, 11, 6};
    return lengths[index % 8];
  endfunction

  // Four status IUs with the completion stream held, then two short read IUs of one task and that
  // task's status IU. The fourth COMPLETE holds the task engine, so both data L_Qs and the status L_Q
  // wait in the L_Q queue together.
  task automatic status_behind_waiting_reads(int channel, int target);
    channel_model model = channels[channel];
    task_record records[$];
    task_record reader;
    iu_step steps[$];

    for (int index = 0; index < 4; index++) begin
      task_record record = model.make_task(target, 0, 1, 4 * index, index % 4);
      model.submit(record);
      records.push_back(record);
    end
    reader = model.make_task(target, 0, 1, 24, 3);
    model.submit(reader);
    records.push_back(reader);
    wait_delivered(records);
    wait_idle_bus(channel);

    model.completion_stall_permille = 1000;
    for (int index = 0; index < 4; index++)
      steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index)));
    steps.push_back(model.step(STEP_READ, reader, 7));
    steps.push_back(model.step(STEP_READ, reader, 12));
    steps.push_back(model.step(STEP_STATUS, reader, 0, 8'h02));
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    core_cycles(400);
    model.completion_stall_permille = 0;
    wait_completed(records, 4000);
    end_open_tasks(channel, records);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // A run of short read IUs in one connection with the completion stream held, dealt to "count" tasks
  // of the target in turn, then their status IUs. Three messages fill the path to the host, one holds
  // the task engine and eight L_Qs fill the queue, so from about the thirteenth L_Q on the credit loop
  // must hold the target back. The stream is let go "hold" cycles after the reselection. With more than
  // one task, four tasks of another target read first, so that the first L_Q of each task misses the
  // context cache.
  task automatic short_reads_behind_held_completions(int channel, int target, int count, int reads,
                                                     int hold);
    channel_model model = channels[channel];
    task_record records[$];
    task_record others[$];
    iu_step steps[$];
    int lengths[$];
    int other = target == 4 ? 3 : 4;

    for (int index = 0; index < count; index++) lengths.push_back(index);
    for (int index = 0; index < reads; index++) lengths[index % count] += short_length(index);
    for (int index = 0; index < count; index++) begin
      task_record record = model.make_task(target, 0, 1, lengths[index], (index + reads) % 4);
      model.submit(record);
      records.push_back(record);
    end
    if (count > 1)
      for (int index = 0; index < 4; index++) begin
        task_record record = model.make_task(other, 0, 1, 8, index % 4);
        model.submit(record);
        others.push_back(record);
      end
    wait_delivered(records);
    wait_delivered(others);
    wait_idle_bus(channel);

    // fill the context cache with other tasks
    if (count > 1) begin
      foreach (others[index]) steps.push_back(model.step(STEP_READ, others[index], 3));
      model.add_plan(other, steps);
      steps.delete();
      wait_plans_served(channel);
      wait_idle_bus(channel);
    end

    model.completion_stall_permille = 1000;
    for (int index = 0; index < reads; index++)
      steps.push_back(model.step(STEP_READ, records[index % count], short_length(index)));
    foreach (records[index])
      steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index + 1)));
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    core_cycles(hold);
    model.completion_stall_permille = 0;
    wait_completed(records, 8000);
    end_open_tasks(channel, records);
    wait_idle_bus(channel);

    steps.delete();
    foreach (others[index])
      if (!others[index].complete_expected) steps.push_back(model.step(STEP_STATUS, others[index], 0, 8'h00));
    if (steps.size() != 0) model.add_plan(other, steps);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // A 20-byte write whose data L_Q the target sends in DATA IN, and a bus reset from the target 3 to 10
  // cycles after the L_Q's last word, before its DATA OUT phase, so that the reset meets the write at
  // each step. The host supplies the burst at about one word in seven cycles. The engine must take
  // and discard the burst, and the next command must reach its target whole.
  task automatic write_cut_after_lq(int channel, int target, int next_target);
    channel_model model = channels[channel];
    for (int delay = 3; delay <= 10; delay++) begin
      task_record writer = model.make_task(target, 0, 0, 20, 1 + delay % 3);
      task_record next;
      iu_step step;
      int resets = model.bus_resets;
      int errors;
      int waited = 0;
      string where = $sformatf("a write cut by a bus reset %0d cycles after the last word of its data L_Q", delay);

      model.submit(writer);
      wait_delivered('{writer});
      wait_idle_bus(channel);
      model.write_stall_permille = 860;
      step = model.step(STEP_WRITE, writer, 20);
      step.droppable = 1;
      step.reset_after_lq = delay;
      model.add_plan(target, '{step});
      while (model.bus_resets == resets && waited < 4000) begin
        core_cycles(8);
        waited += 8;
      end
      if (model.bus_resets == resets) bench_error($sformatf("channel %0d: no bus reset in %s", channel, where));
      wait_completed('{writer}, 8000);

      errors = error_count;
      next = model.make_task(next_target, 0, 1, 24, 2);
      model.submit(next);
      wait_delivered('{next}, 3000);
      if (error_count != errors || !next.delivered) begin
        bench_error($sformatf("channel %0d: the command after %s did not reach its target as its own L_Q and command IU, so the cut burst was not discarded",
                              channel, where));
        end_open_tasks(channel, '{next});
      end else begin
        model.add_plan(next_target, '{model.step(STEP_READ, next, 24), model.step(STEP_STATUS, next, 0, 8'h00)});
      end
      wait_idle_channel(channel, 20000);
      model.write_stall_permille = 0;
    end
    check_quiet_registers(channel);
  endtask

  task automatic test_findings();
    power_up(300.0);
    add_target(0, 1, 16);
    add_target(0, 2, 16, 4, 63);
    add_target(0, 3, 16);
    foreach (channels[channel]) channels[channel].depth[3][0] = 63;
    add_plain_target(0, 4, 12);
    add_plain_target(0, 6, 48);
    for (int target = 1; target < 5; target++) add_target(1, target, 8 + 4 * target);
    add_target(1, 5, 2);
    set_control(0, 4'd7, 0);
    set_control(1, 4'd7, 1);
    quiet_knobs(0);
    quiet_knobs(1);
    enable(1, 1);
    fork
      findings_tags();
      findings_aborts();
    join
    write_cut_after_lq(1, 2, 3);
    wait_idle();
  endtask

  task automatic test_errors();
    channel_model model = channels[0];
    task_record first, second, third;
    iu_step step;
    power_up(250.0);
    add_target(0, 1, 16);
    add_target(0, 2, 2);
    add_target(0, 3, 8);
    model.depth[9][0] = 63;
    nexus_write(0, 16 * 9, {8'd8, 8'd9, 1'b0, 1'b0, 6'd63, 8'h00});
    for (int target = 0; target < 4; target++) add_target(1, target, random.range(4, 32), 2);
    set_control(0, 4'd7, 0);
    set_control(1, 4'd5, 1);
    quiet_knobs(0);
    traffic_knobs(1, 150);
    channels[1].arbitration_lost_permille = 300;

    // the bus answers the first bus reset late, so the status register shows it
    model.reset_answer_delay = 200;
    fork
      enable(1, 1);
      begin
        while (!model.reset_answer_waiting) core_cycles(1);
        u_reg.check(channel_register(0, REG_STATUS), 32'h0000_0002);
      end
    join
    model.reset_answer_delay = 0;
    core_cycles(40);
    u_reg.check(channel_register(0, REG_STATUS), 32'h0000_0000);
    fork
      random_traffic(1, 40, 10, 4000, 2);
      begin
        // iuCRC error, then a parity error, then both
        first = model.make_task(1, 0, 1, 3000, 1);
        second = model.make_task(3, 0, 1, 1000, 2);
        third = model.make_task(1, 0, 1, 800, 3);
        model.submit(first);
        model.submit(second);
        model.submit(third);
        wait_delivered('{first, second, third});
        step = model.step(STEP_READ, first, 1500);
        step.crc_error = 1;
        model.add_plan(1, '{step, model.step(STEP_READ, first, 1500), model.step(STEP_STATUS, first, 0, 8'h00)});
        step = model.step(STEP_READ, second, 1000);
        step.parity_error = 1;
        model.add_plan(3, '{step, model.step(STEP_STATUS, second, 0, 8'h00)});
        step = model.step(STEP_READ, third, 400);
        step.crc_error = 1;
        model.add_plan(1, '{step});
        step = model.step(STEP_READ, third, 400);
        step.parity_error = 1;
        model.add_plan(1, '{step, model.step(STEP_STATUS, third, 0, 8'h02)});
        wait_idle_channel(0);
        check_quiet_registers(0);
        clear_errors(0);
        check_quiet_registers(0);

        // a parity error in every word of four long data IUs: the count stops at FFFFh
        first = model.make_task(1, 0, 1, 4 * 65535, 0);
        model.submit(first);
        wait_delivered('{first});
        begin
          iu_step steps[$];
          for (int index = 0; index < 4; index++) begin
            step = model.step(STEP_READ, first, 65535);
            step.parity_every_word = 1;
            steps.push_back(step);
          end
          steps.push_back(model.step(STEP_STATUS, first, 0, 8'h00));
          model.add_plan(1, steps);
        end
        wait_idle_channel(0);
        u_reg.check(channel_register(0, REG_PAR_ERR), 32'h0000_FFFF);
        check_quiet_registers(0);
        clear_errors(0);

        // selection timeout, then a normal write
        first = model.make_task(9, 0, 0, 4096, 0);
        second = model.make_task(1, 0, 0, 100, 3);
        model.submit(first);
        model.submit(second);
        wait_delivered('{first, second});
        model.add_plan(1, '{model.step(STEP_WRITE, second, 100), model.step(STEP_STATUS, second, 0, 8'h00)});
        wait_idle_channel(0);

        // offset overrun: every task of the channel ends with a bus reset
        first = model.make_task(1, 0, 1, 500, 1);
        second = model.make_task(2, 0, 0, 100, 2);
        model.submit(first);
        model.submit(second);
        wait_delivered('{first, second});
        model.add_plan(1, '{model.step(STEP_READ, first, 200)});
        model.add_plan(2, '{model.step(STEP_OVERRUN, second)});
        wait_idle_channel(0);
        check_quiet_registers(0);

        // phase other than DATA IN or DATA OUT
        first = model.make_task(3, 0, 1, 64, 0);
        model.submit(first);
        wait_delivered('{first});
        model.add_plan(3, '{model.step(STEP_BAD_PHASE, first)});
        wait_idle_channel(0);
        check_quiet_registers(0);

        // bus reset in the middle of a read data IU and of a write data IU
        first = model.make_task(1, 0, 1, 4000, 2);
        model.submit(first);
        wait_delivered('{first});
        step = model.step(STEP_READ, first, 4000);
        step.cut = 200;
        model.add_plan(1, '{step});
        wait_idle_channel(0);
        first = model.make_task(3, 0, 0, 2000, 1);
        model.submit(first);
        wait_delivered('{first});
        step = model.step(STEP_WRITE, first, 2000);
        step.cut = 100;
        model.add_plan(3, '{step});
        wait_idle_channel(0);

        // back to normal
        first = model.make_task(1, 0, 0, 333, 3);
        second = model.make_task(3, 0, 1, 444, 1);
        model.submit(first);
        model.submit(second);
        wait_delivered('{first, second});
        model.add_plan(1, '{model.step(STEP_WRITE, first, 333), model.step(STEP_STATUS, first, 0, 8'h00)});
        model.add_plan(3, '{model.step(STEP_READ, second, 444), model.step(STEP_STATUS, second, 0, 8'h08)});
        wait_idle_channel(0);
      end
    join
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);

    overrun_at_offset_zero(0, 3);
    abort_at_selection_head(0, 1);
    aborts_past_queue_wrap(0, 5, 1, 3, '{4, 7, 9, 11});
    aborts_past_queue_wrap(0, 7, 1, 9, '{11});
    cut_reads_behind_held_stream(0, 3);

    // Channel 1 keeps its own cut queue. Its random targets must be stopped first, or they would
    // serve the cut tasks before the script does.
    quiet_knobs(1);
    cut_reads_behind_held_stream(1, 3);
    cut_read_answered_after_reset(0, 3);
  endtask

  // Target 1 completes a task, and its next task is accepted while another initiator holds the bus,
  // so that it waits at the head of the selection queue. The host aborts it, and about 50 cycles later
  // the bus is free. Its command has not been sent, so nothing may go out for it, and it must end with
  // 08h, status 0 and its whole length as residual.
  task automatic abort_at_selection_head(int channel, int target);
    channel_model model = channels[channel];
    task_record first, second;
    int waited = 0;
    string where = $sformatf("an ABORT of a task of target %0d that waits for a busy bus", target);

    first = model.make_task(target, 0, 1, 40, 1);
    model.submit(first);
    wait_delivered('{first});
    model.add_plan(target, '{model.step(STEP_READ, first, 40), model.step(STEP_STATUS, first, 0, 8'h00)});
    wait_completed('{first}, 4000);
    wait_idle_bus(channel);

    model.other_initiator = 1;
    core_cycles(8);
    second = model.make_task(target, 0, 0, 300, 2);
    model.submit(second);
    while (!second.accepted && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(20);
    model.submit_abort(second);
    while (!second.aborted && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(50);
    model.other_initiator = 0;

    waited = 0;
    while (!second.completed && !second.delivered && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (second.delivered)
      bench_error($sformatf("channel %0d: the command of %s went out after %s: %s", channel, second.name(), where,
                            "an abort of a task whose command has not been sent yet sends nothing"));
    else
      wait_completed('{second}, 4000);
    end_open_tasks(channel, '{second});
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // Tasks of one target, each selected and ended alone, until the head of the selection queue is at
  // the place given.
  task automatic move_selection_head(int channel, int target, int place);
    channel_model model = channels[channel];
    while (model.head_moves % 16 != place) begin
      task_record record = model.make_task(target, 0, 1, 0);
      model.submit(record);
      wait_delivered('{record});
      model.add_plan(target, '{model.step(STEP_STATUS, record, 0, 8'h00)});
      wait_completed('{record}, 4000);
    end
    wait_idle_bus(channel);
  endtask

  // With the head of the selection queue at the place given and another initiator on the bus, eleven
  // tasks of the target and a twelfth of last_target are queued, so the twelfth is placed past the
  // ring's wrap. The host aborts the tasks listed, the twelfth among them. Nothing may go out for
  // them, and a last_target that does not answer selections turns a stray ABORT TASK into a bus reset.
  task automatic aborts_past_queue_wrap(int channel, int head, int target, int last_target, int aborted[$]);
    channel_model model = channels[channel];
    task_record records[$];
    task_record delivered[$];
    iu_step steps[$];
    int start, last_place, waited;
    int resets = model.bus_resets;
    int abort_tasks = model.abort_tasks_received;
    string where;

    move_selection_head(channel, target, head);
    start = model.head_moves;
    where = $sformatf("ABORTs of queued tasks, the last of target %0d at place %0d of the selection queue, past the wrap from its head at %0d",
                      last_target, (start + 11) % 16, start % 16);

    // twelve tasks behind a busy bus
    model.other_initiator = 1;
    core_cycles(8);
    for (int index = 0; index < 12; index++) begin
      task_record record = model.make_task(index == 11 ? last_target : target, 0, index % 2 == 0, 8 + 12 * index,
                                           index % 4);
      model.submit(record);
      records.push_back(record);
    end
    waited = 0;
    while (!records[11].accepted && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    last_place = (model.head_moves + 11) % 16;
    if (!records[11].accepted || model.head_moves != start || last_place >= start % 16)
      bench_error($sformatf("channel %0d: the twelfth task is not queued below the head (accepted %0d, head moved %0d places), so the case misses %s",
                            channel, records[11].accepted, model.head_moves - start, where));

    // the aborts, then the bus is let go
    core_cycles(20);
    foreach (aborted[index]) model.submit_abort(records[aborted[index]]);
    waited = 0;
    foreach (aborted[index]) begin
      while (!records[aborted[index]].aborted && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (!records[aborted[index]].aborted)
        bench_error($sformatf("channel %0d: the ABORT of %s not taken within 2000 cycles in %s, though the abort queue had room",
                              channel, records[aborted[index]].name(), where));
    end
    core_cycles(130);
    model.other_initiator = 0;

    // the others run in one connection of their target
    foreach (records[index]) begin
      bit kept = 1;
      foreach (aborted[place]) if (aborted[place] == index) kept = 0;
      if (kept) delivered.push_back(records[index]);
    end
    wait_delivered(delivered, 20000);
    foreach (delivered[index])
      if (delivered[index].delivered && !delivered[index].complete_expected) begin
        steps.push_back(model.step(delivered[index].read ? STEP_READ : STEP_WRITE, delivered[index],
                                   delivered[index].length));
        steps.push_back(model.step(STEP_STATUS, delivered[index], 0, 8'h00));
      end
    if (steps.size() != 0) model.add_plan(target, steps);
    wait_completed(records, 20000);

    foreach (aborted[index])
      if (records[aborted[index]].delivered)
        bench_error($sformatf("channel %0d: the command of %s went out after %s: %s", channel,
                              records[aborted[index]].name(), where,
                              "an abort of a task whose command has not been sent yet sends nothing"));
    if (model.abort_tasks_received != abort_tasks)
      bench_error($sformatf("channel %0d: %0d ABORT TASK sent after %s: %s", channel,
                            model.abort_tasks_received - abort_tasks, where,
                            "an abort of a task whose command has not been sent yet sends nothing"));
    if (model.bus_resets != resets)
      bench_error($sformatf("channel %0d: bus reset after %s: %s", channel, where,
                            "an abort of a queued task selects nothing, so it has no selection to time out"));
    else if (model.head_moves != start + 12)
      bench_error($sformatf("channel %0d: the head of the selection queue moved %0d places for twelve queued tasks after %s",
                            channel, model.head_moves - start, where));
    end_open_tasks(channel, records);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // With the read stream held, the target sends 20 words of a 2000-byte read IU and resets the bus,
  // then 10 words of an 800-byte read IU of its next task and resets it again, so that two cut bursts
  // wait in the inbound FIFO. The stream is let go and a 400-byte read follows. The host model checks
  // the COMPLETE messages (04h, 04h, 00h) and the third burst word by word, but it lets any byte of a
  // cut burst be zero. Each cut burst is therefore checked exactly here: the bytes that the target
  // sent, then zeros to the end of the burst.
  task automatic cut_reads_behind_held_stream(int channel, int target);
    channel_model model = channels[channel];
    task_record cuts[2];
    task_record next;
    int lengths[2] = '{2000, 800};
    int sent[2] = '{20, 10};
    int errors = error_count;
    int waited;
    string where = $sformatf("two read IUs of target %0d cut by bus resets while the read stream was held",
                             target);

    add_fixed_target(channel, target, 32, 8'd20, 1);
    model.read_hold = 1;

    for (int index = 0; index < 2; index++) begin
      iu_step step;
      int resets = model.bus_resets;
      int transfers;

      cuts[index] = model.make_task(target, 0, 1, lengths[index], 1 + 2 * index);
      cuts[index].cut_bytes = 4 * sent[index];
      model.submit(cuts[index]);
      wait_delivered('{cuts[index]}, 4000);
      wait_idle_bus(channel);

      // the reset comes well after the TRANSFER IN
      transfers = model.transfers_in;
      step = model.step(STEP_READ, cuts[index], lengths[index]);
      step.cut = 5 + sent[index];
      step.reset_wait = 60;
      model.add_plan(target, '{step});
      waited = 0;
      while (model.bus_resets == resets && waited < 4000) begin
        core_cycles(8);
        waited += 8;
      end
      if (model.bus_resets == resets) target_reset(channel, where);
      wait_completed('{cuts[index]}, 4000);
      if (model.transfers_in != transfers + 1)
        bench_error($sformatf("channel %0d: %0d TRANSFER IN for %s before its bus reset, so the case misses %s",
                              channel, model.transfers_in - transfers, cuts[index].name(), where));
    end

    // the stream is let go, then a plain read
    model.read_hold = 0;
    next = model.make_task(target, 0, 1, 400, 2);
    model.submit(next);
    wait_delivered('{next}, 4000);
    model.add_plan(target, '{model.step(STEP_READ, next, 400), model.step(STEP_STATUS, next, 0, 8'h00)});
    wait_completed('{next}, 4000);
    waited = 0;
    while (model.host_backlog != 0 && waited < 4000) begin
      core_cycles(8);
      waited += 8;
    end
    if (model.host_backlog != 0)
      bench_error($sformatf("channel %0d: the read stream still owes %0d words, %0d cycles after %s completed",
                            channel, model.host_backlog, waited, next.name()));
    if (error_count != errors)
      bench_error($sformatf("channel %0d: after %s, a burst did not carry exactly the bytes that the target sent and zeros after them, or a read did not move its own data",
                            channel, where));
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // With the read stream held, target 3 sends 20 words of a 2000-byte read IU and resets the bus, so
  // that its cut waits in the inbound FIFO. Then, with the completion stream held, four status IUs hold
  // the task engine while 10 words of an 800-byte read IU arrive and wait for the answer to their L_Q.
  // The target lets the completion stream go and resets the bus a cycle later. The engine takes the
  // read L_Q before it sees the reset and accepts it once the IU has ended, so the IU's cut comes from
  // the wait queue and must queue behind the first one. Both cut bursts and a later 400-byte read are
  // checked word by word once the read stream is let go.
  task automatic cut_read_answered_after_reset(int channel, int target);
    channel_model model = channels[channel];
    task_record statuses[$];
    task_record first, waiting, next;
    iu_step steps[$];
    iu_step step;
    int errors = error_count;
    int transfers;
    int resets;
    string where = $sformatf("a read IU of target %0d that a bus reset cut before its L_Q was answered",
                             target);

    add_fixed_target(channel, target, 32, 8'd20, 1);
    model.read_hold = 1;

    // first cut, answered before the reset
    first = model.make_task(target, 0, 1, 2000, 1);
    first.cut_bytes = 80;
    model.submit(first);
    wait_delivered('{first}, 4000);
    wait_idle_bus(channel);
    transfers = model.transfers_in;
    resets = model.bus_resets;
    step = model.step(STEP_READ, first, 2000);
    step.cut = 25;
    step.reset_wait = 60;
    model.add_plan(target, '{step});
    wait_completed('{first}, 4000);
    if (model.bus_resets == resets) target_reset(channel, where);
    if (model.transfers_in != transfers + 1)
      bench_error($sformatf("channel %0d: %0d TRANSFER IN for %s before its bus reset, so the case misses %s",
                            channel, model.transfers_in - transfers, first.name(), where));

    // four status IUs, then the read IU that waits for its answer
    for (int index = 0; index < 4; index++) begin
      task_record record = model.make_task(target, 0, 1, 8 * index, index);
      model.submit(record);
      statuses.push_back(record);
      steps.push_back(model.step(STEP_STATUS, record, 0, status_value(index)));
    end
    waiting = model.make_task(target, 0, 1, 800, 3);
    waiting.cut_bytes = 40;
    model.submit(waiting);
    wait_delivered(statuses, 4000);
    wait_delivered('{waiting}, 4000);
    wait_idle_bus(channel);

    transfers = model.transfers_in;
    resets = model.bus_resets;
    model.completion_stall_permille = 1000;
    step = model.step(STEP_READ, waiting, 800);
    step.cut = 15;
    // The reset must come after the engine takes the L_Q and before the answer reaches the data path,
    // 4 cycles later. A reset_wait of 0 to 3 does that, and 4 lets the answer in while the IU is still
    // being received.
    step.reset_wait = 1;
    step.release_completions = 1;
    steps.push_back(step);
    model.add_plan(target, steps);
    wait_completed(statuses, 4000);
    wait_completed('{waiting}, 4000);
    if (model.bus_resets == resets) target_reset(channel, where);
    model.completion_stall_permille = 0;
    if (model.transfers_in != transfers + 1)
      bench_error($sformatf("channel %0d: %0d TRANSFER IN for %s, so the case misses %s", channel,
                            model.transfers_in - transfers, waiting.name(), where));

    // the stream is let go, then a plain read
    model.read_hold = 0;
    next = model.make_task(target, 0, 1, 400, 2);
    model.submit(next);
    wait_delivered('{next}, 4000);
    model.add_plan(target, '{model.step(STEP_READ, next, 400), model.step(STEP_STATUS, next, 0, 8'h00)});
    wait_completed('{next}, 4000);
    wait_idle_channel(channel, 20000);
    if (error_count != errors)
      bench_error($sformatf("channel %0d: after %s, a burst did not carry exactly the bytes that the target sent and zeros after them, or a read did not move its own data",
                            channel, where));
    check_quiet_registers(channel);
  endtask

  // Target 3's read task on LUN 1 went out at offset 16, and then the host writes offset 0 into its
  // LUN 0 entry. Offset 0 stops every ACK, so the first word of the next connection is already above
  // the offset, a protocol error, and the task must end with 04h.
  task automatic overrun_at_offset_zero(int channel, int target);
    channel_model model = channels[channel];
    task_record reader;
    int resets = model.bus_resets;
    int first;
    int waited = 0;
    string where = $sformatf("target %0d sent 4 words at offset 0", target);

    add_target(channel, target, 16, 2);
    reader = model.make_task(target, 1, 1, 64, 1);
    model.submit(reader);
    wait_delivered('{reader});
    wait_idle_bus(channel);
    model.offset[target] = 0;
    nexus_write(channel, 16 * target, {8'd0, model.period[target], model.wide[target], 1'b0, 6'd63, 8'h00});

    first = model.words_in;
    model.add_plan(target, '{model.step(STEP_OVERRUN, reader)});
    wait_words_in(channel, first, 4, where);
    while (model.bus_resets == resets && waited < 300) begin
      core_cycles(1);
      waited++;
    end
    if (model.bus_resets == resets) begin
      bench_error($sformatf("channel %0d: no protocol error and no bus reset %0d cycles after %s: %s", channel, waited,
                            where, "req_count - ack_count above the offset is a protocol error"));
      target_reset(channel, where);
    end
    wait_completed('{reader}, 4000);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
    add_target(channel, target, 16, 2);
  endtask

  task automatic wait_idle_channel(int channel, int limit = 200000);
    int waited = 0;
    while (!channel_idle(channel)) begin
      core_cycles(16);
      waited += 16;
      if (waited > limit) begin
        bench_error($sformatf("channel %0d: traffic did not finish", channel));
        $display("%s", channels[channel].state());
        return;
      end
    end
    core_cycles(32);
  endtask

  task automatic test_flow();
    task_record reads[2], writes[2];
    task_record waiting[2][$];
    power_up(250.0);
    foreach (channels[channel]) begin
      add_target(channel, 1, 32);
      add_target(channel, 2, 32);
      set_control(channel, 4'd7, 0);
      quiet_knobs(channel);
    end
    enable(1, 1);
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      reads[channel] = model.make_task(1, 0, 1, 12002, 2);
      writes[channel] = model.make_task(2, 0, 0, 12001, 1);
      model.submit(reads[channel]);
      model.submit(writes[channel]);
    end
    wait_delivered('{reads[0], writes[0], reads[1], writes[1]});

    // read stream held while a long DATA IN runs at offset 32
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      model.read_hold = 1;
      model.add_plan(1, '{model.step(STEP_READ, reads[channel], 12002), model.step(STEP_STATUS, reads[channel], 0, 8'h00)});
    end

    // the bus stays connected, so 16 commands fill the selection queue and the 17th waits
    core_cycles(200);
    foreach (channels[channel])
      for (int index = 0; index < 17; index++) begin
        waiting[channel].push_back(channels[channel].make_task(2, 0, 1, 0));
        channels[channel].submit(waiting[channel][index]);
      end
    core_cycles(1500);
    foreach (channels[channel]) begin
      int taken = 0;
      foreach (waiting[channel][index]) taken += waiting[channel][index].taken;
      if (taken != 16)
        bench_error($sformatf("channel %0d: %0d commands taken with the selection queue full, expected 16", channel,
                              taken));
      u_reg.check(channel_register(channel, REG_STATUS), 32'h0000_1201);
    end
    core_cycles(1300);
    foreach (channels[channel]) channels[channel].read_hold = 0;
    wait_completed('{reads[0], reads[1]});
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      iu_step steps[$];
      foreach (waiting[channel][index]) steps.push_back(model.step(STEP_STATUS, waiting[channel][index], 0, 8'h00));
      model.add_plan(2, steps);
    end
    wait_completed(waiting[0]);
    wait_completed(waiting[1]);

    // write stream slow, then stopped, during DATA OUT
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      model.write_stall_permille = channel == 0 ? 850 : 1000;
      model.add_plan(2, '{model.step(STEP_WRITE, writes[channel], 6001), model.step(STEP_WRITE, writes[channel], 6000),
                          model.step(STEP_STATUS, writes[channel], 0, 8'h00)});
    end
    core_cycles(2500);
    channels[1].write_stall_permille = 300;
    wait_idle();

    // completion stream held while reads and writes go on
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      model.write_stall_permille = 0;
      model.completion_stall_permille = 1000;
      traffic_knobs(channel, 0);
      model.completion_stall_permille = 1000;
      model.iu_max = 3000;
    end
    fork
      random_traffic(0, 8, 8, 8000);
      random_traffic(1, 8, 8, 8000);
      begin
        core_cycles(4000);
        foreach (channels[channel]) channels[channel].completion_stall_permille = 0;
      end
    join
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);

    // offsets above 51
    foreach (channels[channel]) quiet_knobs(channel);
    fork
      large_offsets(0);
      large_offsets(1);
    join
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);

    // a second target behind a nearly full inbound FIFO
    full_fifo_second_target(0);
    full_fifo_behind_command(1);
  endtask

  // The last ACK of a command phase waits, as in DATA IN, until the inbound FIFO has room for the largest
  // offset in use. After a bus reset only targets at offset 16 connect, and target 2 leaves a 920-byte
  // read IU in the FIFO while the host holds the read stream. The host then raises target 4 to offset
  // 255 and a command of target 3 goes out, after which target 4 sends a 1000-byte read IU.
  task automatic full_fifo_behind_command(int channel);
    channel_model model = channels[channel];
    task_record first, second, third;
    int errors = model.read_errors;
    int waited = 0;
    string where;

    add_plain_target(channel, 2, 16);
    add_plain_target(channel, 3, 16);
    add_plain_target(channel, 4, 16);
    first = model.make_task(2, 0, 1, 920, 1);
    second = model.make_task(4, 0, 1, 1000, 2);
    model.submit(first);
    model.submit(second);
    wait_delivered('{first, second});
    wait_idle_bus(channel);

    // offset 16 is the largest in use from the reset on
    target_reset(channel, "a bus reset on an idle channel");
    wait_idle_channel(channel, 20000);
    first = model.make_task(2, 0, 1, 920, 1);
    second = model.make_task(4, 0, 1, 1000, 2);
    model.submit(first);
    model.submit(second);
    wait_delivered('{first, second});
    wait_idle_bus(channel);

    model.read_hold = 1;
    model.add_plan(2, '{model.step(STEP_READ, first, 920)});
    wait_plans_served(channel);
    wait_words_stalled(channel, 200, 8000);
    wait_idle_bus(channel);

    add_plain_target(channel, 4, 255);
    third = model.make_task(3, 0, 1, 64, 0);
    model.submit(third);
    while (!third.delivered && waited < 1500) begin
      core_cycles(8);
      waited += 8;
    end
    core_cycles(100);
    model.add_plan(4, '{model.step(STEP_READ, second, 1000), model.step(STEP_STATUS, second, 0, 8'h00)});
    model.add_plan(2, '{model.step(STEP_STATUS, first, 0, 8'h00)});
    model.add_plan(3, '{model.step(STEP_STATUS, third, 0, 8'h00)});
    wait_words_stalled(channel, 400, 8000);
    where = $sformatf("target 2 at offset 16 left %0d words in the inbound FIFO, the host raised target 4 to %s",
                      first.moved / 4, "offset 255, and a command of target 3 went out");
    model.read_hold = 0;

    for (waited = 0; waited < 20000 && !(first.completed && second.completed && third.completed); waited++) begin
      core_cycles(1);
      if (model.read_errors != errors) begin
        bench_error($sformatf("channel %0d: read data lost after %s with the read stream held: %s", channel,
                              where, "a command phase ends only with room for the largest offset in use"));
        break;
      end
    end
    wait_completed('{first, second, third}, 20000);
    end_open_tasks(channel, '{first, second, third});
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // The targets have sent nothing for "quiet" cycles, because the engine holds back its ACKs or
  // the run is over, or the bus was reset.
  task automatic wait_words_stalled(int channel, int quiet, int limit);
    channel_model model = channels[channel];
    int resets = model.bus_resets;
    int last = model.words_in;
    int still = 0;
    int waited = 0;
    while (still < quiet && waited < limit && model.bus_resets == resets) begin
      core_cycles(8);
      waited += 8;
      still = model.words_in == last ? still + 8 : 0;
      last = model.words_in;
    end
  endtask

  // With the read stream held, target 2 at offset 16 sends a 920-byte read IU and disconnects, and
  // target 4 at offset 250 then sends a 1000-byte read IU as far as its offset allows. A target that
  // sends to its full offset must always find room, so the engine has to hold back ACKs rather than
  // lose words. The stream is let go once the targets have stopped.
  task automatic full_fifo_second_target(int channel);
    channel_model model = channels[channel];
    task_record first, second;
    int errors = model.read_errors;
    string where;

    add_plain_target(channel, 2, 16);
    add_plain_target(channel, 4, 250);
    first = model.make_task(2, 0, 1, 920, 1);
    second = model.make_task(4, 0, 1, 1000, 2);
    model.submit(first);
    model.submit(second);
    wait_delivered('{first, second});
    wait_idle_bus(channel);

    model.read_hold = 1;
    model.add_plan(2, '{model.step(STEP_READ, first, 920)});
    model.add_plan(4, '{model.step(STEP_READ, second, 1000), model.step(STEP_STATUS, second, 0, 8'h00)});
    model.add_plan(2, '{model.step(STEP_STATUS, first, 0, 8'h02)});
    while (model.script.size() == 3) core_cycles(8);
    wait_words_stalled(channel, 400, 8000);
    where = $sformatf("target 2 at offset 16 left %0d words in the inbound FIFO and target 4 sent at offset 250",
                      first.moved / 4);
    model.read_hold = 0;

    // the first wrong word names the rule, before the others stop the run
    for (int waited = 0; waited < 20000 && !(first.completed && second.completed); waited++) begin
      core_cycles(1);
      if (model.read_errors != errors) begin
        bench_error($sformatf("channel %0d: read data lost after %s with the read stream held: %s", channel,
                              where, "a target that sends to its full offset must always find room"));
        break;
      end
    end
    wait_completed('{first, second}, 20000);
    end_open_tasks(channel, '{first, second});
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // Both channels see 52, 53, 254 and 255, and between them offsets of their own.
  task automatic large_offsets(int channel);
    int offsets[2][18] = '{'{52, 53, 54, 57, 60, 64, 71, 85, 100, 113, 128, 150, 175, 200, 227, 250, 254, 255},
                           '{52, 53, 55, 58, 63, 65, 77, 92, 107, 127, 129, 140, 163, 188, 213, 240, 254, 255}};
    int read_lengths[8] = '{1, 16, 7, 4, 13, 9, 2, 12};
    int write_lengths[8] = '{16, 1, 5, 11, 3, 8, 14, 1};
    foreach (offsets[channel][index]) begin
      add_plain_target(channel, 3, offsets[channel][index]);
      short_ius_at_offset(channel, 3, read_lengths[(index + channel) % 8], write_lengths[(index + 3 * channel) % 8]);
      held_short_reads(channel, 3, 1 + (index + channel) % 3);
    end
    add_plain_target(channel, 6, 255);
    long_read_with_read_stalls(channel, 6, 3000 + 1111 * channel);
    add_plain_target(channel, 5, 128);
    held_short_reads(channel, 5, channel + 1);
  endtask

  // the target has reselected for the last plan, and the connection has ended
  task automatic wait_bus_free(int channel, string what, int limit = 4000);
    channel_model model = channels[channel];
    int waited = 0;
    int resets = model.bus_resets;
    wait_plans_taken(channel, limit);
    core_cycles(2);
    while (model.bus_busy) begin
      core_cycles(8);
      waited += 8;
      if (waited > limit) begin
        bench_error($sformatf("channel %0d: bus not free %0d cycles after %s, req_count - ack_count is %0d", channel,
                              limit, what, model.unacknowledged));

        // a bus reset ends the connection, so the run goes on
        model.bus_reset_request = 1;
        while (model.bus_resets == resets) core_cycles(8);
        wait_idle_bus(channel);
        return;
      end
    end
  endtask

  // A read task with one short read IU and its status IU, then a write task with one short IU, each
  // in its own connection, at an offset where the L_Q limit with an empty L_Q queue is above 0. Both
  // connections must end with every word acknowledged, and a longer read of the target must follow.
  task automatic short_ius_at_offset(int channel, int target, int read_length, int write_length);
    channel_model model = channels[channel];
    task_record reader, writer, next;
    string where = $sformatf("target %0d at offset %0d", target, model.offset[target]);

    reader = model.make_task(target, 0, 1, read_length);
    writer = model.make_task(target, 0, 0, write_length);
    model.submit(reader);
    model.submit(writer);
    wait_delivered('{reader, writer});
    wait_idle_bus(channel);

    model.add_plan(target, '{model.step(STEP_READ, reader, read_length), model.step(STEP_STATUS, reader, 0, 8'h00)});
    wait_bus_free(channel, $sformatf("a %0d-byte read IU and a status IU of %s", read_length, where));
    model.add_plan(target, '{model.step(STEP_WRITE, writer, write_length), model.step(STEP_STATUS, writer, 0, 8'h02)});
    wait_bus_free(channel, $sformatf("a %0d-byte write IU and a status IU of %s", write_length, where));
    wait_completed('{reader, writer}, 4000);
    wait_idle_channel(channel, 20000);

    next = model.make_task(target, 0, 1, 600, 3);
    model.submit(next);
    wait_delivered('{next});
    model.add_plan(target, '{model.step(STEP_READ, next, 597), model.step(STEP_READ, next, 3),
                             model.step(STEP_STATUS, next, 0, 8'h00)});
    wait_bus_free(channel, $sformatf("a 600-byte read of %s", where));
    wait_completed('{next}, 4000);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // A read of a few thousand bytes in four IUs, one of them short, while the read stream stalls at
  // random, so that the inbound FIFO and not the offset holds the target back.
  task automatic long_read_with_read_stalls(int channel, int target, int length);
    channel_model model = channels[channel];
    task_record reader = model.make_task(target, 0, 1, length, 1 + channel);
    int first = length / 3;

    model.submit(reader);
    wait_delivered('{reader});
    wait_idle_bus(channel);
    model.read_stall_permille = 600;
    model.add_plan(target, '{model.step(STEP_READ, reader, first), model.step(STEP_READ, reader, 5),
                             model.step(STEP_READ, reader, length - 2 * first - 5),
                             model.step(STEP_READ, reader, first), model.step(STEP_STATUS, reader, 0, 8'h00)});
    wait_bus_free(channel, $sformatf("a %0d-byte read of target %0d at offset %0d", length, target,
                                     model.offset[target]), 40000);
    wait_completed('{reader}, 40000);
    model.read_stall_permille = 0;
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // Eighteen one-word read IUs in one connection with the completion stream held, dealt to "count"
  // tasks of the target, while a write task of another target waits. From offset 61 on the target can
  // send a ninth L_Q before the engine gives any ACK, and at 126 and above it sends all eighteen. The
  // stream is let go 600 cycles after the reselection. Every IU must then reach the host, and the
  // connection must end with every word acknowledged.
  task automatic held_short_reads(int channel, int target, int count);
    channel_model model = channels[channel];
    task_record records[$];
    task_record bystander, next;
    iu_step steps[$];
    int lengths[$];
    int offset = model.offset[target];
    int first;
    int sent;
    string where = $sformatf("18 one-word read IUs of target %0d at offset %0d", target, offset);

    for (int index = 0; index < count; index++) lengths.push_back(10 * index);
    for (int index = 0; index < 18; index++) lengths[index % count] += 1 + index % 4;
    for (int index = 0; index < count; index++) begin
      task_record record = model.make_task(target, 0, 1, lengths[index] + 20, index);
      model.submit(record);
      records.push_back(record);
    end
    bystander = model.make_task(1, 0, 0, 64, 2);
    model.submit(bystander);
    wait_delivered(records);
    wait_delivered('{bystander});
    wait_idle_bus(channel);

    model.completion_stall_permille = 1000;
    for (int index = 0; index < 18; index++)
      steps.push_back(model.step(STEP_READ, records[index % count], 1 + index % 4));
    first = model.words_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    core_cycles(600);
    sent = model.words_in - first;
    if (sent < (offset < 126 ? offset : 126))
      bench_error($sformatf("channel %0d: the target sent only %0d words of %s before the completion stream was let go",
                            channel, sent, where));
    if ($test$plusargs("trace"))
      $display("%0.1f ns channel %0d: %0d words of %s sent, %0d of them unacknowledged, as the completion stream is let go",
               $realtime, channel, sent, where, model.unacknowledged);
    model.completion_stall_permille = 0;
    wait_bus_free(channel, where);

    steps.delete();
    foreach (records[index]) steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index)));
    model.add_plan(target, steps);
    model.add_plan(1, '{model.step(STEP_WRITE, bystander, 64), model.step(STEP_STATUS, bystander, 0, 8'h00)});
    records.push_back(bystander);
    wait_completed(records, 8000);
    end_open_tasks(channel, records);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);

    // the channel goes on
    next = model.make_task(target, 0, 1, 300, 3);
    model.submit(next);
    wait_delivered('{next});
    model.add_plan(target, '{model.step(STEP_READ, next, 299), model.step(STEP_READ, next, 1),
                             model.step(STEP_STATUS, next, 0, 8'h00)});
    wait_bus_free(channel, $sformatf("a 300-byte read of target %0d after %s", target, where));
    wait_completed('{next}, 4000);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // L_Q bursts

  localparam int RESET_NONE = 0;
  localparam int RESET_HELD = 1;
  localparam int RESET_DRAINING = 2;

  task automatic target_reset(int channel, string where);
    channel_model model = channels[channel];
    int resets = model.bus_resets;
    int waited = 0;
    model.bus_reset_request = 1;
    while (model.bus_resets == resets && waited < 4000) begin
      core_cycles(8);
      waited += 8;
    end
    if (model.bus_resets == resets) bench_error($sformatf("channel %0d: no bus reset in %s", channel, where));
  endtask

  // One connection of the target with a run of "reads" one-word read IUs dealt to "count" read tasks in
  // turn, while the completion stream is held and a write task of target 1 waits. Every "status_every"th
  // task sends its status IU right after its last data IU (0 for none). A write task of the target may
  // follow the run in the same connection, its L_Q in DATA IN and its data IU in DATA OUT, and the status
  // IUs of the other tasks come last. The stream is let go "hold" cycles after the target has sent as
  // much of the run as its offset allows without an ACK.
  // The target may instead reset the bus, either once it has sent half the run (RESET_HELD) or 40 cycles
  // after the stream is let go (RESET_DRAINING). Every task of the channel must then end with 04h, and
  // any IU of the run may be dropped, so the connection carries the run alone.
  task automatic held_burst(int channel, int target, int count, int reads, int status_every, bit write_after,
                            int read_stall, int reset, int hold = 400);
    channel_model model = channels[channel];
    task_record records[$];
    task_record writer, bystander;
    iu_step steps[$];
    bit with_status[$];
    int lengths[$];
    int offset = model.offset[target];
    int run_words = 0;
    int least;
    int first;
    int waited = 0;
    string where = $sformatf("a run of %0d one-word read IUs of target %0d at offset %0d", reads, target, offset);

    clear_errors(channel);
    for (int index = 0; index < count; index++) begin
      lengths.push_back(3 * (index % 5));
      with_status.push_back(status_every > 0 && index % status_every == status_every - 1);
    end
    for (int index = 0; index < reads; index++) lengths[index % count] += 1 + index % 4;
    for (int index = 0; index < count; index++) begin
      task_record record = model.make_task(target, 0, 1, lengths[index], index % 4);
      model.submit(record);
      records.push_back(record);
    end
    if (write_after) begin
      writer = model.make_task(target, 0, 0, 100 + 37 * channel, 1);
      model.submit(writer);
      records.push_back(writer);
    end
    bystander = model.make_task(1, 0, 0, 64, 2);
    model.submit(bystander);
    records.push_back(bystander);
    wait_delivered(records);
    wait_idle_bus(channel);

    // the run, then the rest of the connection
    for (int index = 0; index < reads; index++) begin
      iu_step step = model.step(STEP_READ, records[index % count], 1 + index % 4);
      step.droppable = reset != RESET_NONE;
      steps.push_back(step);
      run_words += 7;
      if (index + count >= reads && with_status[index % count]) begin
        steps.push_back(model.step(STEP_STATUS, records[index % count], 0, status_value(index)));
        run_words += 8;
      end
    end
    if (write_after) begin
      steps.push_back(model.step(STEP_WRITE, writer, writer.length));
      steps.push_back(model.step(STEP_STATUS, writer, 0, 8'h02));
    end
    if (reset == RESET_NONE)
      for (int index = 0; index < count; index++)
        if (!with_status[index]) steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index + 1)));

    model.read_stall_permille = read_stall;
    model.completion_stall_permille = 1000;
    first = model.words_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    least = reset == RESET_HELD ? run_words / 2 : run_words < offset ? run_words : offset;
    while (model.words_in - first < least && waited < 4000) begin
      core_cycles(8);
      waited += 8;
    end
    if (model.words_in - first < least)
      bench_error($sformatf("channel %0d: the target sent only %0d words of %s with the completion stream held",
                            channel, model.words_in - first, where));
    if (reset == RESET_HELD) target_reset(channel, where);

    core_cycles(hold);
    if ($test$plusargs("trace"))
      $display("%0.1f ns channel %0d: %0d words of %s sent, %0d of them unacknowledged, as the completion stream is let go",
               $realtime, channel, model.words_in - first, where, model.unacknowledged);
    model.completion_stall_permille = 0;
    if (reset == RESET_DRAINING) begin
      core_cycles(40);
      target_reset(channel, where);
    end
    if (reset == RESET_NONE) begin
      wait_bus_free(channel, where, 20000);
      model.add_plan(1, '{model.step(STEP_WRITE, bystander, 64), model.step(STEP_STATUS, bystander, 0, 8'h00)});
    end
    wait_completed(records, 40000);
    end_open_tasks(channel, records);
    model.read_stall_permille = 0;
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  task automatic test_lq_burst();
    power_up(250.0);
    foreach (channels[channel]) begin
      add_target(channel, 1, 32);
      add_plain_target(channel, 2, 255);
      add_plain_target(channel, 3, 52);
      add_plain_target(channel, 4, 128);
      set_control(channel, 4'd7, channel);
      quiet_knobs(channel);
    end
    enable(1, 1);

    // offset 255, one channel at a time
    held_burst(0, 2, 36, 36, 0, 1, 0, RESET_NONE);
    held_burst(1, 2, 36, 36, 3, 0, 0, RESET_NONE);

    // both channels at once
    fork
      held_burst(0, 2, 36, 36, 4, 0, 0, RESET_NONE);
      held_burst(1, 2, 40, 40, 0, 1, 0, RESET_NONE);
    join

    // offsets 52 and 128
    fork
      held_burst(0, 3, 36, 36, 0, 0, 0, RESET_NONE);
      held_burst(1, 4, 36, 36, 5, 1, 0, RESET_NONE);
    join
    fork
      held_burst(0, 4, 36, 36, 0, 1, 0, RESET_NONE);
      held_burst(1, 3, 36, 36, 0, 0, 0, RESET_NONE);
    join

    // 130 IUs for 60 tasks, far beyond the offset, with the stream held for 1500 cycles, and 200 IUs for
    // 60 tasks held for 4000 cycles, more than the queue and the store hold together
    held_burst(0, 2, 60, 130, 0, 1, 0, RESET_NONE, 1500);
    held_burst(1, 2, 60, 200, 0, 1, 0, RESET_NONE, 4000);

    // read stream stalling at random
    fork
      held_burst(0, 2, 36, 36, 5, 1, 600, RESET_NONE);
      held_burst(1, 2, 36, 36, 0, 0, 300, RESET_NONE);
    join

    // the target resets the bus in the middle of the run, and the channel goes on
    held_burst(0, 2, 36, 36, 0, 0, 0, RESET_HELD);
    held_burst(0, 2, 36, 36, 0, 1, 0, RESET_NONE);
    held_burst(1, 2, 48, 48, 0, 0, 0, RESET_DRAINING);
    held_burst(1, 2, 36, 36, 4, 1, 0, RESET_NONE);

    // a long read IU behind stored L_Qs
    fork
      long_iu_behind_store(0, 2);
      long_iu_behind_store(1, 4);
    join

    // bursts released ahead of their data, and read IUs before a write's data
    read_bursts_behind_held_stream(0, 3);
    reads_before_write_data(1, 3, 1);
    reads_before_write_data(1, 3, 14);
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);
  endtask

  // Six read IUs of one target in one DATA IN phase while the host holds its read stream and takes the
  // completion stream. The pointers of the tasks differ in alignment, and once the read stream moves,
  // each burst must carry exactly its own words, steered for its own pointer, however many TRANSFER IN
  // messages went out ahead of their data.
  task automatic read_bursts_behind_held_stream(int channel, int target);
    channel_model model = channels[channel];
    task_record records[$];
    iu_step steps[$];
    int lengths[6] = '{41, 22, 57, 30, 18, 35};
    int words = 0;
    int errors = error_count;
    int first;
    string where = $sformatf("six read IUs of target %0d with the read stream held", target);

    for (int index = 0; index < 6; index++) begin
      task_record record = model.make_task(target, 0, 1, lengths[index], (3 * index + 1) % 4);
      model.submit(record);
      records.push_back(record);
      steps.push_back(model.step(STEP_READ, record, lengths[index]));
      words += 5 + (lengths[index] + 3) / 4 + 1;
    end
    wait_delivered(records);
    wait_idle_bus(channel);

    model.read_hold = 1;
    first = model.words_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    wait_words_in(channel, first, words, where);
    core_cycles(300);
    model.read_hold = 0;
    wait_plans_served(channel);

    steps.delete();
    foreach (records[index]) steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index)));
    model.add_plan(target, steps);
    wait_completed(records, 8000);
    wait_idle_channel(channel, 20000);
    if (error_count != errors)
      bench_error($sformatf("channel %0d: after %s, a burst did not carry exactly its own words steered for its own pointer",
                            channel, where));
    check_quiet_registers(channel);
  endtask

  // The target sends a write's L_Q in DATA IN and stays in DATA IN while the host supplies the burst,
  // then sends "reads" read IUs of 4 bytes and only then changes to DATA OUT for the write's data IU.
  // Up to 8 of them always fit. With more, the completion stream is held for 600 cycles from the
  // TRANSFER OUT on, so that the engine must hold the target back until it can take them. Either way
  // every IU must be carried out in the order of the L_Qs, the write must complete as usual, and no
  // error may be counted, since every IU has a good iuCRC.
  task automatic reads_before_write_data(int channel, int target, int reads);
    channel_model model = channels[channel];
    task_record records[$];
    task_record writer;
    iu_step steps[$];
    iu_step step;
    int errors = error_count;
    int waited = 0;
    word_t count;
    string where = $sformatf("%0d read IUs between a write's L_Q and its data IU, target %0d", reads, target);

    if (reads == 1) where = $sformatf("a read IU between a write's L_Q and its data IU, target %0d", target);
    clear_errors(channel);
    writer = model.make_task(target, 0, 0, 64, 3);
    model.submit(writer);
    records.push_back(writer);
    step = model.step(STEP_WRITE_LQ, writer, 64);
    step.stay_in = 1;
    step.pause_word = 4;
    step.pause = 80;
    steps.push_back(step);
    for (int index = 0; index < reads; index++) begin
      task_record record = model.make_task(target, 0, 1, 4, index % 4);
      model.submit(record);
      records.push_back(record);
      steps.push_back(model.step(STEP_READ, record, 4));
    end
    steps.push_back(model.step(STEP_WRITE_DATA, writer));
    wait_delivered(records);
    wait_idle_bus(channel);

    model.add_plan(target, steps);
    wait_plans_taken(channel);
    if (reads > 8) begin
      while (!(writer.moved != 0 && writer.expected.size() == 0) && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      model.completion_stall_permille = 1000;
      core_cycles(600);
      model.completion_stall_permille = 0;
    end
    wait_bus_free(channel, where, 4000);
    steps.delete();
    for (int index = records.size() - 1; index >= 0; index--)
      steps.push_back(model.step(STEP_STATUS, records[index], 0, 8'h00));
    model.add_plan(target, steps);
    wait_completed(records, 20000);
    end_open_tasks(channel, records);
    wait_idle_channel(channel, 20000);
    u_reg.read(channel_register(channel, REG_CRC_ERR), count);
    if (count != 0)
      bench_error($sformatf("channel %0d: iuCRC error count %0d after %s, though every IU had a good iuCRC",
                            channel, count, where));
    if (error_count != errors)
      bench_error($sformatf("channel %0d: after %s, the IUs were not carried out in the order of their L_Qs with no error",
                            channel, where));
    check_quiet_registers(channel);
  endtask

  // Twelve one-word read IUs and then a 3000-byte read IU in one connection, with the completion
  // stream held until 600 cycles after the reselection. The long IU's L_Q finds the earlier ones
  // still waiting, and its words fill the inbound FIFO long before it ends, so the engine must take
  // that L_Q while the IU is still arriving.
  task automatic long_iu_behind_store(int channel, int target);
    channel_model model = channels[channel];
    task_record records[$];
    task_record long_read;
    iu_step steps[$];

    one_word_run(channel, target, 12, 0, records, steps);
    long_read = model.make_task(target, 0, 1, 3000, 0);
    model.submit(long_read);
    records.push_back(long_read);
    steps.push_back(model.step(STEP_READ, long_read, 3000));
    foreach (records[index]) steps.push_back(model.step(STEP_STATUS, records[index], 0, 8'h00));
    wait_delivered(records);
    wait_idle_bus(channel);

    model.completion_stall_permille = 1000;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    core_cycles(600);
    model.completion_stall_permille = 0;
    wait_bus_free(channel, $sformatf("a 3000-byte read IU behind 12 held one-word IUs at offset %0d",
                                     model.offset[target]), 40000);
    wait_completed(records, 8000);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // L_Q errors

  // one read task for each IU of a run of one-word read IUs of the target, and the steps of the run
  task automatic one_word_run(int channel, int target, int count, bit droppable, ref task_record records[$],
                              ref iu_step steps[$]);
    channel_model model = channels[channel];
    for (int index = 0; index < count; index++) begin
      task_record record = model.make_task(target, 0, 1, 1 + index % 4 + 3 * (index % 3), index % 4);
      iu_step step = model.step(STEP_READ, record, 1 + index % 4);
      step.droppable = droppable;
      model.submit(record);
      records.push_back(record);
      steps.push_back(step);
    end
  endtask

  task automatic wait_words_in(int channel, int first, int least, string where);
    channel_model model = channels[channel];
    int waited = 0;
    while (model.words_in - first < least && waited < 8000) begin
      core_cycles(8);
      waited += 8;
    end
    if (model.words_in - first < least)
      bench_error($sformatf("channel %0d: the target sent only %0d words of %s", channel, model.words_in - first,
                            where));
  endtask

  // The engine can reach the faulty L_Q only once the host takes its messages again, so a bus reset
  // before that is an error too. A missing reset is given by the target, so the run goes on.
  task automatic release_into_error(int channel, int resets, string where);
    channel_model model = channels[channel];
    int waited = 0;
    if (model.bus_resets != resets)
      bench_error($sformatf("channel %0d: bus reset in %s while the completion stream was held", channel, where));
    model.completion_stall_permille = 0;
    while (model.bus_resets == resets && waited < 8000) begin
      core_cycles(8);
      waited += 8;
    end
    if (model.bus_resets == resets) begin
      bench_error($sformatf("channel %0d: no protocol error in %s", channel, where));
      target_reset(channel, where);
    end
  endtask

  task automatic finish_case(int channel, task_record records[$]);
    wait_completed(records, 20000);
    end_open_tasks(channel, records);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // A read IU whose L_Q went to the store is cut by the target's bus reset while its words still come.
  // At large offsets the engine holds back the last ACKs until the host takes the data, so the target
  // resets the bus as soon as it has sent the words.
  task automatic reset_in_stored_iu(int channel, int target);
    channel_model model = channels[channel];
    task_record records[$];
    task_record cut;
    iu_step steps[$];
    iu_step step;
    int first;
    string where = $sformatf("a read IU cut after its L_Q was stored, target %0d at offset %0d", target,
                             model.offset[target]);

    clear_errors(channel);
    one_word_run(channel, target, 14, 1, records, steps);
    cut = model.make_task(target, 0, 1, 400, 2);
    model.submit(cut);
    records.push_back(cut);
    wait_delivered(records);
    wait_idle_bus(channel);

    step = model.step(STEP_READ, cut, 400);
    step.cut = 30;
    step.reset_wait = 4000;
    steps.push_back(step);
    model.completion_stall_permille = 1000;
    first = model.words_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    wait_words_in(channel, first, 14 * 7 + 30, where);
    core_cycles(20);
    target_reset(channel, where);
    core_cycles(100);
    model.completion_stall_permille = 0;
    finish_case(channel, records);
  endtask

  // A data L_Q longer than the rest of its task waits in the store with its whole IU, and a read IU
  // follows it. The target pauses in the middle of that IU and lets the completion stream go, so that
  // the engine refuses the long L_Q while the next IU still comes.
  task automatic refusal_in_store(int channel, int target);
    channel_model model = channels[channel];
    task_record records[$];
    task_record long_task, late;
    iu_step steps[$];
    iu_step step;
    int resets = model.bus_resets;
    int waited = 0;
    string where = $sformatf("a stored data L_Q too long for its task, target %0d at offset %0d", target,
                             model.offset[target]);

    clear_errors(channel);
    one_word_run(channel, target, 12, 0, records, steps);
    long_task = model.make_task(target, 0, 1, 8, 1);
    late = model.make_task(target, 0, 1, 60, 3);
    model.submit(long_task);
    model.submit(late);
    records.push_back(long_task);
    records.push_back(late);
    wait_delivered(records);
    wait_idle_bus(channel);

    step = model.step(STEP_TOO_LONG, long_task, 4);
    step.deferred = 1;
    steps.push_back(step);
    step = model.step(STEP_READ, late, 60);
    step.droppable = 1;
    step.pause_word = 8;
    step.pause = 1200;
    step.release_completions = 1;
    steps.push_back(step);
    model.completion_stall_permille = 1000;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    while (model.completion_stall_permille != 0 && waited < 8000) begin
      core_cycles(1);
      waited++;
    end
    release_into_error(channel, resets, where);
    finish_case(channel, records);
  endtask

  // A malformed L_Q (bad iuCRC, or type 07h) comes while L_Qs wait in the store, two of them status
  // L_Qs that end their tasks before the engine reaches the malformed one.
  task automatic malformed_in_store(int channel, int target, bit bad_crc);
    channel_model model = channels[channel];
    task_record records[$];
    task_record bad;
    iu_step steps[$];
    iu_step step;
    int resets = model.bus_resets;
    int first;
    string where = $sformatf("an L_Q with %s behind 12 read IUs, target %0d at offset %0d",
                             bad_crc ? "a bad iuCRC" : "type 07h", target, model.offset[target]);

    clear_errors(channel);
    one_word_run(channel, target, 12, 0, records, steps);
    bad = model.make_task(target, 0, 1, 4, 0);
    model.submit(bad);
    records.push_back(bad);
    wait_delivered(records);
    wait_idle_bus(channel);

    for (int index = 10; index < 12; index++)
      steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index)));
    step = model.step(STEP_MALFORMED, bad);
    step.crc_error = bad_crc;
    step.lq_type = 8'h07;
    steps.push_back(step);
    model.completion_stall_permille = 1000;
    first = model.words_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    wait_words_in(channel, first, 12 * 7 + 2 * 8 + 5, where);
    core_cycles(300);
    release_into_error(channel, resets, where);
    finish_case(channel, records);
  endtask

  // A write's L_Q after 12 one-word read IUs with the completion stream held. The target enters DATA
  // OUT after it but goes back to DATA IN for "after" more read IUs before it asks for the write's
  // data. With three of them the engine must hold the write's burst back until they have left the
  // store. The first of the three is longer, and the target lets the stream go in a pause in its
  // middle, so that the store is still busy when the engine reaches the write. Every task must then end
  // with its own status. Twenty-four are more than the engine can take before the write's data, which
  // is a protocol error. The phase changes only once every word is acknowledged, and near offset 255
  // the engine holds the last ACKs while the host holds the data, so this case runs at lower offsets.
  task automatic reads_after_write_lq(int channel, int target, int after);
    channel_model model = channels[channel];
    task_record records[$];
    task_record later[$];
    task_record writer, paused;
    iu_step steps[$];
    iu_step later_steps[$];
    iu_step step;
    bit error = after > 8;
    int resets = model.bus_resets;
    int first;
    string where = $sformatf("%0d read IUs after a write's L_Q, target %0d at offset %0d", after, target,
                             model.offset[target]);

    clear_errors(channel);
    one_word_run(channel, target, 12, 0, records, steps);
    writer = model.make_task(target, 0, 0, 100 + 21 * channel, 1);
    model.submit(writer);
    records.push_back(writer);
    if (!error) begin
      paused = model.make_task(target, 0, 1, 40, 2);
      model.submit(paused);
      later.push_back(paused);
      step = model.step(STEP_READ, paused, 40);
      step.pause_word = 8;
      step.pause = 1200;
      step.release_completions = 1;
      later_steps.push_back(step);
    end
    one_word_run(channel, target, error ? after : after - 1, error, later, later_steps);
    wait_delivered(records);
    wait_delivered(later);
    wait_idle_bus(channel);

    step = model.step(STEP_WRITE_LQ, writer, writer.length);
    step.droppable = error;
    steps.push_back(step);
    foreach (later_steps[index]) steps.push_back(later_steps[index]);
    steps.push_back(model.step(STEP_WRITE_DATA, writer));
    foreach (later[index]) records.push_back(later[index]);
    if (!error)
      foreach (records[index]) steps.push_back(model.step(STEP_STATUS, records[index], 0, status_value(index)));

    model.completion_stall_permille = 1000;
    if (error) begin
      model.protocol_errors++;
      model.bus_reset_expected = 1;
    end
    first = model.words_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    if (error) begin
      wait_words_in(channel, first, (12 + after) * 7 + 5, where);
      core_cycles(300);
      release_into_error(channel, resets, where);
    end else begin
      wait_bus_free(channel, where, 20000);
    end
    finish_case(channel, records);
  endtask

  // A write IU is cut by the target's bus reset while the host stalls its write stream, and the
  // completion stream is held from then on. Before the host has supplied the rest of that burst, the
  // target of five read tasks that the reset ended reselects at offset 255 and sends 14 one-word read
  // IUs for them. The engine keeps only eight L_Qs then, so the ninth finds no room, and the engine
  // must reset the bus once the host takes its messages again.
  task automatic lq_without_room(int channel, int write_target, int target);
    channel_model model = channels[channel];
    task_record records[$];
    task_record readers[$];
    task_record writer;
    iu_step steps[$];
    iu_step step;
    int resets;
    int first;
    int waited = 0;
    string where = $sformatf("14 read IUs of target %0d while the host owes the rest of a cut write burst",
                             target);

    clear_errors(channel);
    writer = model.make_task(write_target, 0, 0, 2000, 2);
    model.submit(writer);
    records.push_back(writer);
    for (int index = 0; index < 5; index++) begin
      task_record record = model.make_task(target, 0, 1, 16, index % 4);
      model.submit(record);
      readers.push_back(record);
      records.push_back(record);
    end
    wait_delivered(records);
    wait_idle_bus(channel);

    // the host takes the TRANSFER OUT and stalls, the target waits for the first word
    model.write_stall_permille = 1000;
    step = model.step(STEP_WRITE, writer, 2000);
    step.cut = -1;
    step.reset_wait = 4000;
    model.add_plan(write_target, '{step});
    while (!(writer.moved != 0 && writer.expected.size() == 0 && model.unacknowledged == 2) && waited < 4000) begin
      core_cycles(8);
      waited += 8;
    end
    if (waited >= 4000) bench_error($sformatf("channel %0d: the cut write never reached its DATA OUT", channel));
    model.completion_stall_permille = 1000;
    core_cycles(20);
    target_reset(channel, where);
    resets = model.bus_resets;
    core_cycles(40);

    for (int index = 0; index < 14; index++) begin
      step = model.step(STEP_READ, readers[index % 5], 1 + index % 4);
      step.stray = 1;
      steps.push_back(step);
    end
    model.protocol_errors++;
    model.bus_reset_expected = 1;
    first = model.words_in;
    model.add_plan(target, steps);
    wait_plans_taken(channel);
    wait_words_in(channel, first, 14 * 7, where);
    core_cycles(300);
    if (model.host_backlog == 0)
      bench_error($sformatf("channel %0d: the host has no words of the cut burst left in %s", channel, where));
    release_into_error(channel, resets, where);
    model.write_stall_permille = 0;
    finish_case(channel, records);
  endtask

  // the channel goes on
  task automatic plain_read(int channel, int target);
    channel_model model = channels[channel];
    task_record next = model.make_task(target, 0, 1, 300, 3);
    model.submit(next);
    wait_delivered('{next});
    model.add_plan(target, '{model.step(STEP_READ, next, 299), model.step(STEP_READ, next, 1),
                             model.step(STEP_STATUS, next, 0, 8'h00)});
    wait_bus_free(channel, $sformatf("a 300-byte read of target %0d", target));
    wait_completed('{next}, 4000);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  task automatic lq_error_cases(int channel, int target);
    reset_in_stored_iu(channel, target);
    refusal_in_store(channel, target);
    malformed_in_store(channel, target, channel == 0);
    malformed_in_store(channel, target, channel != 0);
    reads_after_write_lq(channel, 3, 3);
    reads_after_write_lq(channel, 3, 24);
    lq_without_room(channel, 1, 2);
    plain_read(channel, target);
  endtask

  task automatic test_lq_errors();
    power_up(250.0);
    foreach (channels[channel]) begin
      add_target(channel, 1, 32);
      add_plain_target(channel, 2, 255);
      add_plain_target(channel, 3, 128);
      set_control(channel, 4'd7, channel);
      quiet_knobs(channel);
    end
    enable(1, 1);
    fork
      lq_error_cases(0, 2);
      lq_error_cases(1, 3);
    join
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);

    // a second target behind a nearly full L_Q store
    full_store_second_target(0);
  endtask

  // With the completion stream held, target 2 at offset 1 sends the status IUs of 120 tasks and
  // disconnects, and target 4 at offset 255 then sends the status IUs of its 36 tasks, 288 words. Every
  // offset from 1 to 255 must work while the host holds the stream, so the engine has to hold back
  // ACKs rather than find an L_Q without room. The stream is let go once the targets have stopped.
  task automatic full_store_second_target(int channel);
    channel_model model = channels[channel];
    task_record records[$];
    iu_step first_steps[$];
    iu_step second_steps[$];
    int resets = model.bus_resets;
    string where = "target 4 at offset 255 sent 36 status IUs behind 120 of target 2 at offset 1, completions held";

    // The commands go out at offset 16, which is cut to 1 before the status IUs come. LUN 0 of target 2
    // holds no task, so that its entry may be written.
    clear_errors(channel);
    add_target(channel, 2, 16, 3);
    add_plain_target(channel, 4, 255);
    for (int index = 0; index < 156; index++) begin
      task_record record = index < 120 ? model.make_task(2, 1 + index % 2, 1, 0, index % 4)
                                       : model.make_task(4, 0, 1, 0, index % 4);
      model.submit(record);
      records.push_back(record);
      if (index < 120) first_steps.push_back(model.step(STEP_STATUS, record, 0, status_value(index)));
      else second_steps.push_back(model.step(STEP_STATUS, record, 0, status_value(index)));
    end
    wait_delivered(records);
    wait_idle_bus(channel);
    model.offset[2] = 1;
    nexus_write(channel, 32, {8'd1, model.period[2], model.wide[2], 1'b0, 6'd63, 8'h00});

    model.completion_stall_permille = 1000;
    model.add_plan(2, first_steps);
    model.add_plan(4, second_steps);
    while (model.script.size() == 2) core_cycles(8);
    wait_words_stalled(channel, 400, 20000);
    model.completion_stall_permille = 0;

    // an L_Q without room shows as a bus reset, at once or when the engine reaches it
    for (int waited = 0; waited < 40000 && !records[155].completed; waited++) begin
      if (model.bus_resets != resets) begin
        bench_error($sformatf("channel %0d: bus reset after %s: %s", channel, where,
                              "every offset from 1 to 255 must work while the host holds its streams"));
        break;
      end
      core_cycles(1);
    end
    wait_completed(records, 40000);
    end_open_tasks(channel, records);
    wait_idle_channel(channel, 20000);
    check_quiet_registers(channel);
  endtask

  // register access crossed by resets

  typedef struct {
    bit         write;
    bit [11:0]  address;
    word_t      previous;
    word_t      written;
    word_t      reset_value;
    bit         survives;
  } probe_t;

  function automatic probe_t make_probe(int kind);
    probe_t probe;
    int index = random.range(0, 255);
    probe.write = kind % 2;
    case (kind)
      0, 1: begin
        probe.address = channel_register(kind, REG_CONTROL);
        probe.previous = {27'h0, 1'b1, 4'(channels[kind].own_id)};
        probe.written = {27'h0, random.chance(500), 4'(random.range(0, 15))};
        probe.reset_value = 32'h0000_0007;
        probe.survives = 0;
      end
      default: begin
        probe.address = nexus_address(kind % 2, index);
        probe.previous = channels[kind % 2].nexus[index];
        probe.written = {random.next() & 32'hFFFF_FF00} & 32'hFFFF_BF00;
        probe.reset_value = probe.previous;
        probe.survives = 1;
      end
    endcase
    return probe;
  endfunction

  function automatic void note_register(bit [11:0] address, word_t value);
    if (address >= REG_NEXUS) begin
      int channel = address >= 12'h800 ? 1 : 0;
      channels[channel].nexus[(address - REG_NEXUS - 12'h400 * channel) / 4] = value & 32'hFFFF_BF00;
    end else if (address == REG_CONTROL || address == channel_register(1, REG_CONTROL)) begin
      int channel = address == REG_CONTROL ? 0 : 1;
      channels[channel].own_id = value[3:0];
      channels[channel].qas = value[4];
    end
  endfunction

  // an access with a reset asserted "delay" after csr_req rises
  task automatic crossed_access(int kind, bit core, bit register, real delay);
    probe_t probe = make_probe(kind);
    word_t data;
    word_t seen;
    bit acked;
    real fall;
    real rise;
    real acked_at;
    if (kind < 2) begin
      channels[kind].config_changing = 1;
      u_reg.write(probe.address, probe.previous);
      note_register(probe.address, probe.previous);
    end
    fork
      u_reg.access(probe.write, probe.address, probe.written, data, acked);
      begin
        @(posedge csr_req);
        #(delay);
        fall = $realtime;
        reset_pulse(core, register, 200.0 + random.range(0, 40));
        rise = $realtime;
      end
    join
    acked_at = u_reg.ack_time;
    if ($test$plusargs("trace"))
      $display("access %h kind %0d: request at %0.1f ns, reset from %0.1f to %0.1f ns, acknowledged %0d at %0.1f ns",
               probe.address, kind, fall - delay, fall, rise, acked, acked_at);
    reg_cycles(4);

    // the access is done once and right, or not at all
    if (core && !register && !acked)
      bench_error($sformatf("access to %h %0.1f ns after its request was lost by a core reset", probe.address, delay));
    if (acked && acked_at > fall + 70.0 && acked_at < rise)
      bench_error($sformatf("access to %h acknowledged during the core reset", probe.address));
    if (core && kind < 2) note_register(probe.address, probe.reset_value);
    if (!probe.write) begin
      word_t expected = core && acked_at > rise ? probe.reset_value : probe.previous;
      if (acked && data !== expected)
        bench_error($sformatf({"read of %h crossed by a reset %0.1f ns after the request gave %h, expected %h ",
                               "(acknowledged at %0.1f ns, reset from %0.1f to %0.1f ns)"},
                              probe.address, delay, data, expected, acked_at, fall, rise));
    end else begin
      word_t lost = core ? probe.reset_value : probe.previous;
      u_reg.read(probe.address, seen);
      if (acked && (!core || acked_at > rise || probe.survives) ? seen !== probe.written
                                                                      : seen !== probe.written && seen !== lost)
        bench_error($sformatf({"write of %h to %h crossed by a reset %0.1f ns after the request left %h ",
                               "(acknowledged %0d at %0.1f ns, reset from %0.1f to %0.1f ns)"},
                              probe.written, probe.address, delay, seen, acked, acked_at, fall, rise));
      note_register(probe.address, seen);
    end
    if (kind < 2) begin
      core_cycles(4);
      channels[kind].config_changing = 0;
    end
  endtask

  task automatic check_all_registers();
    u_reg.check(REG_ID, ID_VALUE);
    u_reg.check(REG_ENABLE, {30'h0, enable_bits[1], enable_bits[0]});
    foreach (channels[channel]) begin
      u_reg.check(channel_register(channel, REG_CONTROL), {27'h0, channels[channel].qas, channels[channel].own_id});
      u_reg.check(channel_register(channel, REG_ERR_CLEAR), 0);
      for (int index = 0; index < 256; index++)
        u_reg.check(nexus_address(channel, index), nexus_expected(channel, index));
    end
  endtask

  task automatic test_reg_sweep();
    bit [11:0] unused[$] = '{12'h008, 12'h0FC, 12'h118, 12'h1FC, 12'h218, 12'h300, 12'h3FC};
    power_up(300.0);

    // every entry holds a known value, so that a stray write shows
    foreach (channels[channel])
      for (int index = 0; index < 256; index++) nexus_write(channel, index, random.next());
    foreach (channels[channel]) set_control(channel, 4'(random.range(0, 15)), 1);

    // fixed, reserved and unused addresses
    u_reg.check(REG_ID, ID_VALUE);
    u_reg.write(REG_ID, 32'hFFFF_FFFF);
    u_reg.check(REG_ID, ID_VALUE);
    u_reg.write(REG_ENABLE, 32'hFFFF_FFFC);
    u_reg.check(REG_ENABLE, 0);
    foreach (channels[channel]) begin
      u_reg.write(channel_register(channel, REG_STATUS), 32'hFFFF_FFFF);
      u_reg.check(channel_register(channel, REG_STATUS), 0);
      u_reg.write(channel_register(channel, REG_CRC_ERR), 32'h1234_5678);
      u_reg.check(channel_register(channel, REG_CRC_ERR), 0);
      u_reg.check(channel_register(channel, REG_ERR_CLEAR), 0);
    end
    foreach (unused[index]) begin
      u_reg.write(unused[index], random.next());
      u_reg.check(unused[index], 0);
    end
    u_reg.write(12'hC00 + 12'(4 * random.range(0, 255)), random.next());
    check_all_registers();

    // core reset alone, then with the register reset, swept across each kind of access
    for (int pass = 0; pass < 2; pass++)
      for (int kind = 0; kind < 4; kind++)
        for (real delay = 0.0; delay < 330.0; delay += core_step()) begin
          crossed_access(kind, 1, pass == 1, delay);
          foreach (channels[channel]) set_control(channel, channels[channel].own_id, 1);
        end

    // register reset alone while a write crosses
    for (int kind = 0; kind < 4; kind++)
      for (real delay = 0.0; delay < 330.0; delay += 11.0)
        crossed_access(kind + (kind >= 2 ? 0 : 0), 0, 1, delay);
    check_all_registers();

    // the channels still work
    foreach (channels[channel]) begin
      add_target(channel, 3, 8);
      quiet_knobs(channel);
      channels[channel].random_targets = 1;
    end
    enable(1, 1);
    fork
      random_traffic(0, 6, 6, 2000);
      random_traffic(1, 6, 6, 2000);
    join
    wait_idle();
  endtask

  function automatic real core_period();
    real period = 7.3;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  function automatic real core_step();
    // below one core_clk period, so that every cycle of both clocks is hit
    return 6.1;
  endfunction

  // time of the first rising edge after "time", for a clock of that phase
  function automatic real edge_after(real time_ns, real first, real period);
    real edges = $ceil((time_ns - first) / period);
    return first + (edges < 0 ? 0 : edges) * period;
  endfunction

  // a reset in the middle of traffic and register reads, with an access right after it
  task automatic reset_in_traffic(bit core, bit register, real length);
    bit stop = 0;
    traffic_stop = 0;
    fork
      random_traffic(0, 200, 10, 3000, lun_count);
      random_traffic(1, 200, 10, 3000, lun_count);
      begin
        // register reads race the reset
        while (!stop) begin
          int channel = random.range(0, 1);
          int index = 16 * random.range(0, target_count - 1);
          word_t data;
          bit acked;
          u_reg.access(0, nexus_address(channel, index), 0, data, acked);
          if (acked && (data & 32'hFFFF_FFC0) !== (channels[channel].nexus[index] & 32'hFFFF_FFC0))
            bench_error($sformatf("nexus entry %0d of channel %0d reads %h, expected %h", index, channel, data,
                                  channels[channel].nexus[index]));
          reg_cycles(random.range(0, 3));
        end
      end
      begin
        real rise;
        core_cycles(reset_random.range(1500, 3000));
        while (!channels[0].bus_busy && !channels[1].bus_busy) core_cycles(1);
        core_cycles(reset_random.range(0, 20));
        traffic_stop = 1;

        // the reset ends just after a rising edge, so the next access starts in the first cycle
        rise = core ? edge_after($realtime + length, 0.3 + core_period() / 2, core_period())
                    : edge_after($realtime + length, 11.7, 20.0);
        #(rise + 0.5 - length - $realtime);
        reset_pulse(core, register, length);
        if (core)
          foreach (channels[channel]) begin
            channels[channel].stale_reselect = 1;
            channels[channel].submit(random_task(channel, 1000));
          end
        stop = 1;
      end
    join
    if (core) begin
      foreach (channels[channel]) set_control(channel, channel == 0 ? 4'd7 : 4'd6, 0);
      enable(1, 1);
      foreach (channels[channel]) channels[channel].stale_reselect = 0;
    end
    traffic_stop = 0;
    core_cycles(1000);
  endtask

  task automatic reset_traffic_setup();
    foreach (channels[channel]) begin
      traffic_knobs(channel, 150);
      channels[channel].iu_max = 1500;
      channels[channel].reselect_permille = 200;
    end
  endtask

  task automatic test_resets();
    power_up(300.0);
    standard_setup(4, 2);
    reset_traffic_setup();
    reset_in_traffic(1, 0, 250.0);
    reset_traffic_setup();
    reset_in_traffic(0, 1, 250.0);
    reset_in_traffic(1, 1, 250.0);
    reset_traffic_setup();
    fork
      random_traffic(0, 10, 8, 3000, 2);
      random_traffic(1, 10, 8, 3000, 2);
    join
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);

    // two rounds of unaligned traffic, five targets with new offsets each
    for (int round = 0; round < 2; round++) begin
      foreach (channels[channel])
        for (int target = 0; target < 5; target++) add_target(channel, target, random.range(2, 32), 2);
      unaligned_traffic();
    end

    core_reset_in_data_in();
  endtask

  // A core reset while target 1 is in the middle of a read IU with req_count at 67. The target stays in
  // DATA IN with its count standing and the rx lines change at random, and the channel is not enabled
  // again, so no word arrives after the reset and its error counts must stay at 0.
  task automatic core_reset_in_data_in();
    channel_model model = channels[0];
    task_record reader;
    iu_step step;
    word_t counts[3];
    int first;
    int waited = 0;
    string where = "a core reset that found the target in DATA IN with req_count at 67";

    foreach (channels[channel]) quiet_knobs(channel);
    reader = model.make_task(1, 0, 1, 400, 1);
    model.submit(reader);
    wait_delivered('{reader});
    wait_idle_bus(0);
    step = model.step(STEP_READ, reader, 400);
    step.pause_word = 66;
    step.pause = 4000;
    first = model.words_in;
    model.add_plan(1, '{step});
    wait_words_in(0, first, 67, "a read IU before a core reset");
    while (model.unacknowledged != 0 && waited < 400) begin
      core_cycles(1);
      waited++;
    end

    model.hold_bus_in_core_reset = 1;
    reset_pulse(1, 0, 250.0);
    core_cycles(1500);
    u_reg.read(channel_register(0, REG_CRC_ERR), counts[0]);
    u_reg.read(channel_register(0, REG_PAR_ERR), counts[1]);
    u_reg.read(channel_register(0, REG_PROT_ERR), counts[2]);
    if (counts[1] != 0)
      bench_error($sformatf("channel 0: CH0_PAR_ERR reads %0d after %s: %s", counts[1], where,
                            "only an advance of req_count carries a word, and the reset sets the count to 0"));
    if (counts[0] != 0 || counts[2] != 0)
      bench_error($sformatf("channel 0: CH0_CRC_ERR reads %0d and CH0_PROT_ERR %0d after %s, expected 0", counts[0],
                            counts[2], where));

    // the target lets the bus go, and both channels start again
    model.hold_bus_in_core_reset = 0;
    core_cycles(8);
    foreach (channels[channel]) set_control(channel, channel == 0 ? 4'd7 : 4'd6, 0);
    enable(1, 1);
    wait_idle();
  endtask

  task automatic test_min_reset();
    power_up(200.0);
    standard_setup(3, 1);
    reset_traffic_setup();
    reset_in_traffic(1, 0, 200.0);
    reset_traffic_setup();
    reset_in_traffic(0, 1, 200.0);
    reset_in_traffic(1, 1, 200.0);
    reset_traffic_setup();
    fork
      random_traffic(0, 8, 8, 2000);
      random_traffic(1, 8, 8, 2000);
    join
    wait_idle();
    foreach (channels[channel]) check_quiet_registers(channel);
  endtask

  task automatic finish();
    foreach (channels[channel]) begin
      channel_model model = channels[channel];
      if (!channel_idle(channel)) bench_error($sformatf("left unfinished: %s", model.state()));
      foreach (model.by_serial[serial])
        if (model.by_serial[serial].expected.size() != 0 && !model.by_serial[serial].stale)
          bench_error($sformatf("channel %0d: %s still expects %0d messages", channel,
                                model.by_serial[serial].name(), model.by_serial[serial].expected.size()));
    end
    foreach (channels[channel]) $display("%s", channels[channel].summary());
    $display("%0d register accesses, %0d unanswered after a register reset", u_reg.accesses, u_reg.unanswered);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "testbench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    channels[0] = new(0, seed);
    channels[1] = new(1, seed);
    random = new(seed, 1);
    reset_random = new(seed, 2);
    check_crc();
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":  test_workload();
      "unaligned": test_unaligned();
      "ordering":  test_ordering();
      "contexts":  test_contexts();
      "tags":      test_tags();
      "errors":    test_errors();
      "flow":      test_flow();
      "reg_sweep": test_reg_sweep();
      "resets":    test_resets();
      "min_reset": test_min_reset();
      "findings":  test_findings();
      "lq_burst":  test_lq_burst();
      "lq_errors": test_lq_errors();
      default:     bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  task automatic check_crc();
    octet_queue_t bytes = '{8'h31, 8'h32, 8'h33, 8'h34};
    if (iu_crc(bytes) !== 32'h9BE3E0A3)
      bench_error($sformatf("the model's iuCRC of \"1234\" is %h, not 9BE3E0A3", iu_crc(bytes)));
  endtask

endmodule
