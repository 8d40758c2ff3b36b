-- Packetized message exchange of one channel, host to targets

const
  TAGS: 2;
  TARGETS: 2;
  JOBS: 3;
  CONTEXTS: 1;
  LENGTH: 2;
  DEPTH: 2;
  CPL_DEPTH: 2;

  -- Each switch closes one hole left by a plain reading of the interface.
  -- Setting one to false brings back its counterexample.
  INVALIDATE_AT_COMPLETE: true;
  ABORT_UNSENT_AT_ONCE: true;
  RESET_AFTER_ABORT_TIMEOUT: true;
  WRITE_BACK_AT_BUS_RESET: true;
  HOST_ABORT_AFTER_ACCEPTED: true;

type
  tag_t: scalarset(TAGS);
  target_t: scalarset(TARGETS);
  job_t: scalarset(JOBS);
  context_t: 0..CONTEXTS-1;
  amount_t: 0..LENGTH;
  size_t: 1..LENGTH;
  outstanding_t: 0..TAGS;
  slot_t: 0..CPL_DEPTH-1;
  level_t: 0..CPL_DEPTH;

  world_t: enum { NORMAL, DISTURBED };
  mode_t: enum { RUNNING, RESET_OUT, DRAINING };
  code_t: enum { GOOD, ABORTED, BUS_RESET, SEL_TIMEOUT };
  kind_t: enum { ACCEPTED, TRANSFER_OUT, TRANSFER_IN, COMPLETE };
  job_state_t: enum { IDLE, WAITING, LIVE };

  -- job is the host buffer, gen tells one use of it from the next
  owner_t: record
    job: job_t;
    gen: boolean;
  end;

  message_t: record
    kind: kind_t;
    tag: tag_t;
    owner: owner_t;
    pointer: amount_t;
    size: size_t;
    residual: amount_t;
    code: code_t;
  end;

  host_job_t: record
    state: job_state_t;
    gen: boolean;
    target: target_t;
    read: boolean;
    tag: tag_t;
    progress: amount_t;
    abort_sent: boolean;
  end;

  command_t: record
    valid: boolean;
    abort: boolean;
    job: job_t;
    tag: tag_t;
  end;

  burst_t: record
    valid: boolean;
    owner: owner_t;
    pointer: amount_t;
    size: size_t;
  end;

  table_entry_t: record
    used: boolean;
    owner: owner_t;
    target: target_t;
    read: boolean;
    pointer: amount_t;
    remaining: amount_t;
  end;

  context_entry_t: record
    valid: boolean;
    tag: tag_t;
    target: target_t;
    owner: owner_t;
    read: boolean;
    pointer: amount_t;
    remaining: amount_t;
  end;

  -- known is false for an ABORT TASK of a tag the target never had
  target_task_t: record
    held: boolean;
    known: boolean;
    owner: owner_t;
    read: boolean;
    progress: amount_t;
    aborted: boolean;
  end;

var
  world: world_t;

  -- host
  job: array [job_t] of host_job_t;
  command: command_t;
  burst: burst_t;

  -- engine
  mode: mode_t;
  table: array [tag_t] of table_entry_t;
  selection: array [tag_t] of boolean;
  abort_queue: array [tag_t] of boolean;
  abort_sent: array [tag_t] of boolean;
  outstanding: array [target_t] of outstanding_t;
  cache: array [context_t] of context_entry_t;
  active_valid: boolean;
  active: context_t;
  cpl: array [slot_t] of message_t;
  cpl_level: level_t;
  out_open: boolean;
  out_discard: boolean;

  -- bus and targets
  connected: boolean;
  bus_target: target_t;
  write_wait: boolean;
  write_tag: tag_t;
  write_size: size_t;
  target_task: array [target_t] of array [tag_t] of target_task_t;


-- Completion stream

procedure push(m: message_t);
begin
  assert cpl_level < CPL_DEPTH "completion stream overflow";
  cpl[cpl_level] := m;
  cpl_level := cpl_level + 1;
end;

procedure push_complete(t: tag_t; residual: amount_t; code: code_t);
var m: message_t;
begin
  undefine m;
  m.kind := COMPLETE;
  m.tag := t;
  m.residual := residual;
  m.code := code;
  push(m);
end;


-- Context cache

procedure drop_active();
begin
  active_valid := false;
  undefine active;
end;

procedure clear_context(c: context_t);
begin
  undefine cache[c];
  cache[c].valid := false;
end;

procedure write_back();
begin
  if active_valid then
    table[cache[active].tag].pointer := cache[active].pointer;
    table[cache[active].tag].remaining := cache[active].remaining;
    drop_active();
  end;
end;

procedure lookup(target: target_t; t: tag_t; victim: context_t; var found: boolean);
begin
  found := false;

  -- same task as before
  if active_valid then
    if cache[active].tag = t & cache[active].target = target then
      found := true;
      return;
    end;
  end;

  -- change of task
  write_back();
  for c: context_t do
    if !found & cache[c].valid then
      if cache[c].tag = t & cache[c].target = target then
        active := c;
        active_valid := true;
        found := true;
      end;
    end;
  end;

  -- miss, reload from table C
  if !found & table[t].used then
    if table[t].target = target then
      cache[victim].valid := true;
      cache[victim].tag := t;
      cache[victim].target := target;
      cache[victim].owner := table[t].owner;
      cache[victim].read := table[t].read;
      cache[victim].pointer := table[t].pointer;
      cache[victim].remaining := table[t].remaining;
      active := victim;
      active_valid := true;
      found := true;
    end;
  end;
end;


-- Task end

procedure complete(t: tag_t; residual: amount_t; code: code_t);
begin
  push_complete(t, residual, code);

  if INVALIDATE_AT_COMPLETE then
    for c: context_t do
      if cache[c].valid then
        if cache[c].tag = t then
          if active_valid & active = c then
            drop_active();
          end;
          clear_context(c);
        end;
      end;
    end;
  end;

  outstanding[table[t].target] := outstanding[table[t].target] - 1;
  undefine table[t];
  table[t].used := false;
  abort_queue[t] := false;
  abort_sent[t] := false;
end;

procedure clear_targets();
begin
  for g: target_t do
    for t: tag_t do
      undefine target_task[g][t];
      target_task[g][t].held := false;
    end;
  end;
end;

procedure bus_reset();
begin
  if WRITE_BACK_AT_BUS_RESET then
    write_back();
  else
    drop_active();
  end;
  for c: context_t do
    clear_context(c);
  end;

  clear_targets();
  connected := false;
  undefine bus_target;

  -- the open write burst still comes from the host and is thrown away
  if write_wait then
    write_wait := false;
    undefine write_tag;
    undefine write_size;
    out_discard := true;
  end;

  for t: tag_t do
    selection[t] := false;
    abort_queue[t] := false;
    abort_sent[t] := false;
  end;
  mode := DRAINING;
end;


-- Start

ruleset w: world_t do
  startstate "start"
  begin
    world := w;

    for j: job_t do
      undefine job[j];
      job[j].state := IDLE;
      job[j].gen := false;
    end;
    undefine command;
    command.valid := false;
    undefine burst;
    burst.valid := false;

    mode := RUNNING;
    for t: tag_t do
      undefine table[t];
      table[t].used := false;
      selection[t] := false;
      abort_queue[t] := false;
      abort_sent[t] := false;
    end;
    for g: target_t do
      outstanding[g] := 0;
    end;
    for c: context_t do
      clear_context(c);
    end;
    drop_active();
    undefine cpl;
    cpl_level := 0;
    out_open := false;
    out_discard := false;

    connected := false;
    undefine bus_target;
    write_wait := false;
    undefine write_tag;
    undefine write_size;
    clear_targets();
  end;
end;


-- Host

ruleset j: job_t; g: target_t; read: boolean do
  rule "host sends NEW TASK"
    job[j].state = IDLE & !command.valid
  ==>
  begin
    job[j].state := WAITING;
    job[j].gen := !job[j].gen;
    job[j].target := g;
    job[j].read := read;
    job[j].progress := 0;
    job[j].abort_sent := false;
    command.valid := true;
    command.abort := false;
    command.job := j;
  end;
end;

ruleset j: job_t do
  rule "host sends ABORT"
    job[j].state = LIVE & !job[j].abort_sent & !command.valid
    & (!HOST_ABORT_AFTER_ACCEPTED | forall k: job_t do job[k].state != WAITING endforall)
  ==>
  begin
    job[j].abort_sent := true;
    command.valid := true;
    command.abort := true;
    command.job := j;
    command.tag := job[j].tag;
  end;
end;

rule "host takes a completion message"
  cpl_level > 0
==>
var
  m: message_t;
  found: boolean;
  k: job_t;
begin
  m := cpl[0];
  for s: slot_t do
    if s + 1 < cpl_level then
      cpl[s] := cpl[s + 1];
    end;
  end;
  cpl_level := cpl_level - 1;
  undefine cpl[cpl_level];

  if m.kind = ACCEPTED then
    assert job[m.owner.job].state = WAITING & job[m.owner.job].gen = m.owner.gen "ACCEPTED for no command";
    for i: job_t do
      if job[i].state = LIVE then
        assert job[i].tag != m.tag "ACCEPTED with a tag that is in use";
      end;
    end;
    job[m.owner.job].state := LIVE;
    job[m.owner.job].tag := m.tag;
  else
    found := false;
    for i: job_t do
      if job[i].state = LIVE then
        if job[i].tag = m.tag then
          found := true;
          k := i;
        end;
      end;
    end;
    assert found "message for a tag that has no task";

    if m.kind = COMPLETE then
      assert m.residual = LENGTH - job[k].progress "wrong residual length";
      assert m.code != ABORTED | job[k].abort_sent "task aborted that the host did not abort";
      job[k].state := IDLE;
      undefine job[k].target;
      undefine job[k].read;
      undefine job[k].tag;
      undefine job[k].progress;
      undefine job[k].abort_sent;
    else
      assert m.pointer = job[k].progress "wrong host pointer in TRANSFER";
      assert m.size <= LENGTH - job[k].progress "TRANSFER past the end of the buffer";
      assert (m.kind = TRANSFER_IN) = job[k].read "TRANSFER in the wrong direction";
      if m.kind = TRANSFER_IN then
        assert m.owner.job = k & m.owner.gen = job[k].gen "read data of another task";
      else
        assert !burst.valid "second write burst before the first was taken";
        burst.valid := true;
        burst.owner.job := k;
        burst.owner.gen := job[k].gen;
        burst.pointer := m.pointer;
        burst.size := m.size;
      end;
      job[k].progress := job[k].progress + m.size;
    end;
  end;
end;

rule "host supplies a write burst"
  burst.valid & out_open
==>
begin
  if out_discard then
    out_discard := false;
  else
    assert write_wait "write burst with no data IU";
    alias task: target_task[bus_target][write_tag] do
      assert task.held & task.known "write data for no task";
      assert task.owner = burst.owner "write data of another task";
      assert task.progress = burst.pointer & write_size = burst.size "write data at the wrong place";
      task.progress := task.progress + burst.size;
    end;
    write_wait := false;
    undefine write_tag;
    undefine write_size;
  end;
  out_open := false;
  undefine burst;
  burst.valid := false;
end;


-- Engine commands

ruleset t: tag_t do
  rule "engine takes NEW TASK"
    command.valid & !command.abort & mode = RUNNING & !table[t].used
    & outstanding[job[command.job].target] < DEPTH & cpl_level < CPL_DEPTH
  ==>
  var
    m: message_t;
  begin
    alias j: command.job do
      table[t].used := true;
      table[t].owner.job := j;
      table[t].owner.gen := job[j].gen;
      table[t].target := job[j].target;
      table[t].read := job[j].read;
      table[t].pointer := 0;
      table[t].remaining := LENGTH;
      outstanding[job[j].target] := outstanding[job[j].target] + 1;
      selection[t] := true;

      undefine m;
      m.kind := ACCEPTED;
      m.tag := t;
      m.owner := table[t].owner;
      push(m);
    end;
    undefine command;
    command.valid := false;
  end;
end;

rule "engine takes ABORT"
  command.valid & command.abort & cpl_level < CPL_DEPTH
==>
begin
  alias t: command.tag do
    if table[t].used & !abort_queue[t] & !abort_sent[t] then
      if ABORT_UNSENT_AT_ONCE & selection[t] then
        selection[t] := false;
        complete(t, table[t].remaining, ABORTED);
      else
        abort_queue[t] := true;
      end;
    end;
  end;
  undefine command;
  command.valid := false;
end;


-- Selection

ruleset t: tag_t; answered: boolean do
  rule "engine selects for NEW TASK"
    mode = RUNNING & !connected & selection[t] & cpl_level < CPL_DEPTH
    & (answered | world = DISTURBED)
  ==>
  begin
    selection[t] := false;
    assert table[t].used "command sent for a free tag";
    if answered then
      connected := true;
      bus_target := table[t].target;
      alias task: target_task[table[t].target][t] do
        assert !task.held "tag sent to a target that still holds it";
        task.held := true;
        task.known := true;
        task.owner := table[t].owner;
        task.read := table[t].read;
        task.progress := 0;
        task.aborted := false;
      end;
    else
      complete(t, table[t].remaining, SEL_TIMEOUT);
    end;
  end;

  rule "engine selects for ABORT TASK"
    mode = RUNNING & !connected & abort_queue[t] & cpl_level < CPL_DEPTH
    & (answered | world = DISTURBED)
  ==>
  begin
    abort_queue[t] := false;
    if answered then
      connected := true;
      bus_target := table[t].target;
      abort_sent[t] := true;
      alias task: target_task[table[t].target][t] do
        if !task.held then
          task.held := true;
          task.known := false;
        end;
        task.aborted := true;
      end;
    elsif RESET_AFTER_ABORT_TIMEOUT then
      mode := RESET_OUT;
    else
      complete(t, table[t].remaining, SEL_TIMEOUT);
    end;
  end;
end;


-- Targets

ruleset g: target_t do
  rule "target reselects"
    !connected & exists t: tag_t do target_task[g][t].held endexists
  ==>
  begin
    connected := true;
    bus_target := g;
  end;
end;

rule "target disconnects"
  connected & !write_wait
==>
begin
  write_back();
  connected := false;
  undefine bus_target;
end;

-- A protocol error is raised only against a faulty target, and these
-- targets are correct, so every failed lookup is reported.
ruleset t: tag_t; n: size_t; victim: context_t do
  rule "target sends a data IU"
    connected & mode = RUNNING & !write_wait & cpl_level < CPL_DEPTH
    & target_task[bus_target][t].held
    & target_task[bus_target][t].known
    & !target_task[bus_target][t].aborted
    & target_task[bus_target][t].progress + n <= LENGTH
    & (target_task[bus_target][t].read | !out_open)
  ==>
  var
    found: boolean;
    m: message_t;
  begin
    lookup(bus_target, t, victim, found);
    assert found "protocol error on a data L_Q";
    alias entry: cache[active]; task: target_task[bus_target][t] do
      assert entry.owner = task.owner & entry.read = task.read "context of another task";
      assert entry.pointer = task.progress "wrong host pointer at the L_Q";
      assert entry.remaining = LENGTH - task.progress "wrong remaining length at the L_Q";
      assert n <= entry.remaining "protocol error on the data length";

      undefine m;
      m.tag := t;
      m.pointer := entry.pointer;
      m.size := n;
      entry.pointer := entry.pointer + n;
      entry.remaining := entry.remaining - n;
      if task.read then
        m.kind := TRANSFER_IN;
        m.owner := task.owner;
        task.progress := task.progress + n;
      else
        m.kind := TRANSFER_OUT;
        out_open := true;
        write_wait := true;
        write_tag := t;
        write_size := n;
      end;
      push(m);
    end;
  end;
end;

ruleset t: tag_t; victim: context_t do
  rule "target sends a status IU"
    connected & mode = RUNNING & !write_wait & cpl_level < CPL_DEPTH
    & target_task[bus_target][t].held
  ==>
  var
    found: boolean;
    code: code_t;
  begin
    lookup(bus_target, t, victim, found);
    assert found "protocol error on a status L_Q";
    alias entry: cache[active]; task: target_task[bus_target][t] do
      if task.known then
        assert entry.owner = task.owner "status of another task";
        assert entry.remaining = LENGTH - task.progress "wrong remaining length at the status";
      end;
      if abort_sent[t] then
        code := ABORTED;
      else
        code := GOOD;
      end;
      complete(t, entry.remaining, code);
      undefine task;
      task.held := false;
    end;
  end;
end;


-- Resets

rule "bus reset"
  mode = RESET_OUT | (mode = RUNNING & world = DISTURBED)
==>
begin
  bus_reset();
end;

ruleset t: tag_t do
  rule "engine ends a task after the bus reset"
    mode = DRAINING & table[t].used & cpl_level < CPL_DEPTH
  ==>
  begin
    complete(t, table[t].remaining, BUS_RESET);
  end;
end;

rule "bus reset handled"
  mode = DRAINING & forall t: tag_t do !table[t].used endforall
==>
begin
  mode := RUNNING;
end;

-- The connection, if any, stays on the bus until the bus reset that follows.
rule "core reset"
  world = DISTURBED
==>
begin
  for t: tag_t do
    undefine table[t];
    table[t].used := false;
    selection[t] := false;
    abort_queue[t] := false;
    abort_sent[t] := false;
  end;
  for g: target_t do
    outstanding[g] := 0;
  end;
  for c: context_t do
    clear_context(c);
  end;
  drop_active();
  undefine cpl;
  cpl_level := 0;
  out_open := false;
  out_discard := false;
  write_wait := false;
  undefine write_tag;
  undefine write_size;
  mode := RESET_OUT;

  for j: job_t do
    job[j].state := IDLE;
    undefine job[j].target;
    undefine job[j].read;
    undefine job[j].tag;
    undefine job[j].progress;
    undefine job[j].abort_sent;
  end;
  undefine command;
  command.valid := false;
  undefine burst;
  burst.valid := false;
end;


-- Checks

function tags_of(g: target_t): outstanding_t;
var count: outstanding_t;
begin
  count := 0;
  for t: tag_t do
    if table[t].used then
      if table[t].target = g then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "a tag is held by one target"
  forall t: tag_t do
    forall a: target_t do
      forall b: target_t do
        a = b | !target_task[a][t].held | !target_task[b][t].held
      endforall
    endforall
  endforall;

invariant "a tag held by a target belongs to its task"
  mode != RUNNING |
  forall g: target_t do
    forall t: tag_t do
      !target_task[g][t].held
      | (table[t].used & table[t].target = g
         & (!target_task[g][t].known | target_task[g][t].owner = table[t].owner))
    endforall
  endforall;

invariant "outstanding count matches the tags in use"
  forall g: target_t do
    outstanding[g] = tags_of(g)
  endforall;

-- Resets and selection timeouts end every task by force, so progress is
-- judged only in the normal world.
liveness "every task completes"
  world = DISTURBED
  | (cpl_level = 0 & !command.valid
     & forall j: job_t do job[j].state = IDLE endforall
     & forall t: tag_t do !table[t].used endforall);
