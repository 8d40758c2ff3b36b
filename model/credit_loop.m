-- REQ/ACK credit loop of one channel, one rule firing per core_clk cycle

const
  MAX_OFFSET: 4;
  FIFO_SIZE: 8;
  DEFRAME_STAGES: 2;
  READY_SIZE: 4;
  FRAME_STAGES: 2;
  LOOP_CYCLES: 4;

  -- The space threshold register must already count the word that the port
  -- registers in the same cycle, or stage 2 grants one ACK too many.
  FRESH_THRESHOLD: true;

type
  offset_t: 2..MAX_OFFSET;
  pending_t: 0..MAX_OFFSET;
  age_t: 0..LOOP_CYCLES + 1;
  level_t: 0..FIFO_SIZE;
  threshold_t: -(FIFO_SIZE + MAX_OFFSET + DEFRAME_STAGES + 1)..FIFO_SIZE;
  deframe_t: 0..DEFRAME_STAGES - 1;
  ready_t: 0..READY_SIZE;
  frame_t: 0..FRAME_STAGES - 1;
  index_t: 0..MAX_OFFSET - 1;

var
  offset: offset_t;
  data_in: boolean;
  contention: boolean;

  -- target and pins
  req_new: boolean;
  ages: array [index_t] of age_t;

  -- stages 1 to 3
  pending: pending_t;
  grant: boolean;

  -- DATA IN
  rx_word: boolean;
  deframe: array [deframe_t] of boolean;
  fifo_level: level_t;
  threshold: threshold_t;

  -- DATA OUT
  frame: array [frame_t] of boolean;
  ready_level: ready_t;
  promised: ready_t;


function outstanding(): 0..MAX_OFFSET + 2;
begin
  return (req_new ? 1 : 0) + pending + (grant ? 1 : 0);
end;

function in_flight(): 0..DEFRAME_STAGES + 1;
var count: 0..DEFRAME_STAGES + 1;
begin
  count := (rx_word ? 1 : 0);
  for s: deframe_t do
    if deframe[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function framing(): 0..FRAME_STAGES;
var count: 0..FRAME_STAGES;
begin
  count := 0;
  for s: frame_t do
    if frame[s] then
      count := count + 1;
    end;
  end;
  return count;
end;


ruleset o: offset_t; phase_in: boolean; busy: boolean do
  startstate "start"
  begin
    offset := o;
    data_in := phase_in;
    contention := busy;
    req_new := false;
    undefine ages;
    pending := 0;
    grant := false;

    rx_word := false;
    for s: deframe_t do
      deframe[s] := false;
    end;
    fifo_level := 0;
    threshold := FIFO_SIZE - offset;

    -- the first words are framed before the target asks for them
    for s: frame_t do
      frame[s] := false;
    end;
    ready_level := READY_SIZE;
    promised := 0;

    if data_in then
      undefine frame;
      undefine ready_level;
      undefine promised;
    else
      undefine rx_word;
      undefine deframe;
      undefine fifo_level;
      undefine threshold;
    end;
  end;
end;


-- send: the target raises REQ; host: the host takes a read word or offers
-- a write word. Without contention the host never stalls.
ruleset send: boolean; host: boolean do
  rule "cycle"
    (host | contention)
    & (!send | outstanding() < offset)
  ==>
  var
    count: 0..MAX_OFFSET + 2;
    next_count: 0..MAX_OFFSET + 2;
    space: boolean;
    granted: boolean;
    write: boolean;
    read: boolean;
    issue: boolean;
    next_in_flight: 0..DEFRAME_STAGES + 1;
    now_in_flight: 0..DEFRAME_STAGES + 1;
    next_level: level_t;
  begin
    count := outstanding();

    -- stage 2, outstanding and space
    if data_in then
      space := threshold + pending > 0;
    else
      space := ready_level - promised > 0;
    end;
    granted := pending > 0 & space;

    -- stage 3 and the ACK at the pin
    if grant then
      if !data_in then
        assert ready_level > 0 "ACK without its word";
        ready_level := ready_level - 1;
        promised := promised - 1;
      end;
      assert ages[0] + 1 <= LOOP_CYCLES | contention "credit loop longer than four cycles";
      for i: index_t do
        if i + 1 < count then
          ages[i] := ages[i + 1];
        end;
      end;
      count := count - 1;
      undefine ages[count];
    end;
    if granted & !data_in then
      promised := promised + 1;
    end;

    -- ages of the open REQs
    for i: index_t do
      if i < count then
        if ages[i] < LOOP_CYCLES + 1 then
          ages[i] := ages[i] + 1;
        end;
        assert ages[i] < LOOP_CYCLES | contention "REQ waits past four cycles";
      end;
    end;

    -- DATA IN words, port register to FIFO
    if data_in then
      write := deframe[DEFRAME_STAGES - 1];
      read := host & fifo_level > 0;
      assert !write | fifo_level < FIFO_SIZE "received word lost";
      next_level := fifo_level - (read ? 1 : 0) + (write ? 1 : 0);
      now_in_flight := in_flight();
      for s: deframe_t do
        if DEFRAME_STAGES - 1 - s > 0 then
          deframe[DEFRAME_STAGES - 1 - s] := deframe[DEFRAME_STAGES - 2 - s];
        end;
      end;
      deframe[0] := rx_word;
      rx_word := req_new;
      next_in_flight := in_flight();

      -- register for stage 2 of the next cycle
      if FRESH_THRESHOLD then
        threshold := FIFO_SIZE - next_level - next_in_flight - offset;
      else
        threshold := FIFO_SIZE - fifo_level - now_in_flight - offset;
      end;
      fifo_level := next_level;
    end;

    -- DATA OUT framing into the ready buffer
    if !data_in then
      issue := host & ready_level + framing() < READY_SIZE;
      if frame[FRAME_STAGES - 1] then
        ready_level := ready_level + 1;
      end;
      for s: frame_t do
        if FRAME_STAGES - 1 - s > 0 then
          frame[FRAME_STAGES - 1 - s] := frame[FRAME_STAGES - 2 - s];
        end;
      end;
      frame[0] := issue;
    end;

    -- stage 1, new REQ from the target
    next_count := count;
    if send then
      ages[count] := 1;
      next_count := count + 1;
    end;
    pending := pending + (req_new ? 1 : 0) - (granted ? 1 : 0);
    grant := granted;
    req_new := send;

    assert outstanding() = next_count "REQ bookkeeping";
    assert outstanding() <= offset "target past its offset";
  end;
end;


invariant "ACK never passes REQ"
  pending >= 0;

invariant "promised words are framed"
  data_in | promised <= ready_level;

liveness "every REQ is acknowledged"
  outstanding() = 0;
