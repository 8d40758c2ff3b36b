-- DATA IN credit loop of one channel with the L_Q queue, the spill store and the inbound FIFO

const
  OFFSET_MIN: 1;
  OFFSET_MAX: 9;
  FIFO_SIZE: 10;
  QUEUE_SIZE: 4;
  STORE_SIZE: 3;

  -- words of an L_Q, of an L_Q with the shortest data IU, of a status IU
  LQ_WORDS: 1;
  MIN_WORDS: 3;
  STATUS_WORDS: 2;
  MIN_BODY: MIN_WORDS - LQ_WORDS - 1;

  -- loop timing, the same at every scale
  DEFRAME_STAGES: 2;
  IN_FLIGHT: 4;
  ROOM_AGE: 2;
  MARGIN: 3;
  LOOP_WORDS: 3;

  -- SPILL_STORE false is the design without the store, and LIMIT_WHEN_EMPTY
  -- keeps the limit on with the queue empty. The last two must stay true.
  -- Without the store's records in the limit the store grows while the queue
  -- sits below the margin, and a data record that waits for its IU's end can
  -- sit behind a FIFO full of that IU.
  SPILL_STORE: true;
  LIMIT_WHEN_EMPTY: false;
  LIMIT_COUNTS_STORE: true;
  MOVE_OPEN_RECORDS: true;

  -- The design's limit counts the store's free records as room beside the
  -- queue's free entries above the margin, which alone an L_Q can still take,
  -- with no case for an empty queue. False takes the stricter rule that counts
  -- the store's records against the queue's room alone, and is off only with
  -- both empty, under which the L_Qs held keep a tighter bound.
  STORE_ROOM_IN_LIMIT: true;
  LIMIT_SKIPS_MARGIN: true;

  CHECK_LIVENESS: false;

type
  offset_t: OFFSET_MIN..OFFSET_MAX;
  pending_t: 0..OFFSET_MAX;
  level_t: 0..FIFO_SIZE;
  threshold_t: -(FIFO_SIZE + OFFSET_MAX + DEFRAME_STAGES + 1)..FIFO_SIZE;
  limit_t: -(MIN_WORDS * (QUEUE_SIZE + STORE_SIZE))..OFFSET_MAX + IN_FLIGHT + 1;
  deframe_t: 0..DEFRAME_STAGES - 1;
  age_t: 1..ROOM_AGE;
  queue_count_t: 0..QUEUE_SIZE;
  queue_index_t: 0..QUEUE_SIZE - 1;
  store_count_t: 0..STORE_SIZE;
  store_index_t: 0..STORE_SIZE - 1;
  record_count_t: 0..QUEUE_SIZE + STORE_SIZE;
  sent_t: 0..LQ_WORDS + STATUS_WORDS + MIN_BODY;

  word_t: enum { NONE, PLAIN, BODY, LQ_DATA, LQ_STATUS, LQ_WRITE, IU_END };
  kind_t: enum { DATA, STATUS, WRITE };
  step_t: enum { IN_LQ, FIRST_BODY, MORE_BODY, IN_STATUS, DATA_OUT };

  -- A closed status record acts as a data record without words, so status
  -- is cleared when the IU ends and closed records differ only in words.
  record_t: record
    open: boolean;
    status: boolean;
    words: level_t;
  end;

var
  offset: offset_t;

  -- target
  step: step_t;
  sent: sent_t;

  -- the target has sent its last IU and the host lets both streams go
  ending: boolean;

  -- pins and stages 1 to 3
  req_new: word_t;
  pending: pending_t;
  grant: boolean;
  threshold: threshold_t;
  limit: limit_t;

  -- port register and deframer
  rx_word: word_t;
  deframe: array [deframe_t] of word_t;

  -- control's queue, head in entry 0
  queue_count: queue_count_t;
  queue: array [queue_index_t] of record_t;

  -- queue count as the receiver sees it, oldest last
  seen_count: array [age_t] of queue_count_t;

  -- spill store, oldest in entry 0
  store_count: store_count_t;
  store: array [store_index_t] of record_t;

  -- inbound FIFO words that the host may read
  committed: level_t;


function outstanding(): 0..OFFSET_MAX + 2;
begin
  return (req_new != NONE ? 1 : 0) + pending + (grant ? 1 : 0);
end;

function in_flight(): 0..DEFRAME_STAGES + 1;
var count: 0..DEFRAME_STAGES + 1;
begin
  count := (rx_word != NONE ? 1 : 0);
  for s: deframe_t do
    if deframe[s] != NONE then
      count := count + 1;
    end;
  end;
  return count;
end;

function fifo_level(): 0..2 * FIFO_SIZE;
var level: 0..2 * FIFO_SIZE;
begin
  level := committed;
  for i: queue_index_t do
    if i < queue_count then
      level := level + queue[i].words;
    end;
  end;
  for i: store_index_t do
    if i < store_count then
      level := level + store[i].words;
    end;
  end;
  return level;
end;

function records(): record_count_t;
begin
  return queue_count + store_count;
end;

-- While the queue and the store are empty the limit is off. The target then
-- completes one L_Q, and one more for every MIN_WORDS words of its offset and
-- of the LOOP_WORDS ACKs that the loop grants before the limit sees that L_Q.
function record_bound(): record_count_t;
var burst: record_count_t;
begin
  burst := 1 + (offset + LOOP_WORDS) / MIN_WORDS;
  return (burst > QUEUE_SIZE ? burst : QUEUE_SIZE);
end;

-- records go to the store only while the queue holds more than this
function store_bound(): record_count_t;
begin
  return record_bound() - (QUEUE_SIZE - MARGIN + 1);
end;

function drained(): boolean;
begin
  return outstanding() = 0 & in_flight() = 0 & records() = 0 & committed = 0
         & step = IN_LQ & sent = 0;
end;

function may_send(): boolean;
begin
  return !ending & step != DATA_OUT & outstanding() < offset;
end;

-- The target pauses only between IUs, because host stalls and long IUs
-- already give every other timing.
function at_boundary(): boolean;
begin
  return sent = 0 & (step = IN_LQ | step = FIRST_BODY | step = IN_STATUS);
end;

function last_lq_word(): boolean;
begin
  return step = IN_LQ & sent = LQ_WORDS - 1;
end;

procedure clear_record(var entry: record_t);
begin
  entry.open := false;
  entry.status := false;
  entry.words := 0;
end;

procedure add_to_queue(entry: record_t);
begin
  assert queue_count < QUEUE_SIZE "L_Q finds the queue full";
  queue[queue_count] := entry;
  queue_count := queue_count + 1;
end;

-- The youngest record belongs to the IU on the bus until the control takes
-- it, and words after that are committed at once.
procedure youngest_word();
begin
  if store_count > 0 then
    assert store[store_count - 1].open & !store[store_count - 1].status "data word without its L_Q";
    store[store_count - 1].words := store[store_count - 1].words + 1;
  elsif queue_count > 0 then
    assert queue[queue_count - 1].open & !queue[queue_count - 1].status "data word without its L_Q";
    queue[queue_count - 1].words := queue[queue_count - 1].words + 1;
  else
    committed := committed + 1;
  end;
end;

procedure youngest_end();
begin
  if store_count > 0 then
    assert store[store_count - 1].open "IU end without its L_Q";
    store[store_count - 1].open := false;
    store[store_count - 1].status := false;
  elsif queue_count > 0 then
    assert queue[queue_count - 1].open "IU end without its L_Q";
    queue[queue_count - 1].open := false;
    queue[queue_count - 1].status := false;
  end;
end;


ruleset o: offset_t do
  startstate "start"
  begin
    offset := o;
    step := IN_LQ;
    sent := 0;
    ending := false;

    req_new := NONE;
    pending := 0;
    grant := false;
    threshold := FIFO_SIZE - offset;
    limit := -1;

    rx_word := NONE;
    for s: deframe_t do
      deframe[s] := NONE;
    end;

    queue_count := 0;
    for i: queue_index_t do
      clear_record(queue[i]);
    end;
    for a: age_t do
      seen_count[a] := 0;
    end;
    store_count := 0;
    for i: store_index_t do
      clear_record(store[i]);
    end;
    committed := 0;
  end;
end;


-- One firing is one core_clk cycle. The target sends a word (send), goes on
-- with a data IU past it (more) or ends an L_Q of the given kind, and the host
-- lets the completion stream (take) and the read stream (read) go.
ruleset send: boolean; more: boolean; kind: kind_t; take: boolean; read: boolean do
  rule "cycle"
    (send = may_send() | !send & at_boundary())
    & (!more | send & step = MORE_BODY)
    & (kind = DATA | send & last_lq_word())
    & (take | !ending & queue_count > 0)
    & (read | !ending & committed > 0)
  ==>
  var
    count: 0..OFFSET_MAX + 2;
    word: word_t;
    space: boolean;
    granted: boolean;
    arrived: word_t;
    old_queue: queue_count_t;
    old_store: store_count_t;
    old_committed: level_t;
    room_seen: 0..QUEUE_SIZE;
    room: 0..QUEUE_SIZE;
    held: record_count_t;
    entry: record_t;
    movable: boolean;
    level: 0..2 * FIFO_SIZE;
  begin
    count := outstanding();
    old_queue := queue_count;
    old_store := store_count;
    old_committed := committed;
    level := fifo_level();
    room_seen := QUEUE_SIZE - seen_count[ROOM_AGE];

    -- word from the target
    word := NONE;
    if send then
      switch step
      case IN_LQ:
        if sent < LQ_WORDS - 1 then
          word := PLAIN;
          sent := sent + 1;
        else
          sent := 0;
          switch kind
          case DATA:
            word := LQ_DATA;
            step := FIRST_BODY;
          case STATUS:
            word := LQ_STATUS;
            step := IN_STATUS;
          case WRITE:
            word := LQ_WRITE;
            step := DATA_OUT;
          end;
        end;
      case FIRST_BODY:
        word := BODY;
        sent := sent + 1;
        if sent = MIN_BODY then
          sent := 0;
          step := MORE_BODY;
        end;
      case MORE_BODY:
        if more then
          word := BODY;
        else
          word := IU_END;
          step := IN_LQ;
        end;
      case IN_STATUS:
        if sent < STATUS_WORDS - 1 then
          word := PLAIN;
          sent := sent + 1;
        else
          word := IU_END;
          sent := 0;
          step := IN_LQ;
        end;
      end;
    end;

    -- stage 2, FIFO space and the L_Q limit
    space := threshold + pending > 0 & pending > limit;
    granted := pending > 0 & space;

    -- stage 3 and the ACK at the pin
    if grant then
      count := count - 1;
    end;

    -- port register and deframer
    arrived := deframe[DEFRAME_STAGES - 1];
    for s: deframe_t do
      if DEFRAME_STAGES - 1 - s > 0 then
        deframe[DEFRAME_STAGES - 1 - s] := deframe[DEFRAME_STAGES - 2 - s];
      end;
    end;
    deframe[0] := rx_word;
    rx_word := req_new;

    -- read stream
    if read & old_committed > 0 then
      committed := committed - 1;
      level := level - 1;
    end;

    -- control takes the head and answers its IU
    if take & old_queue > 0 & !queue[0].status then
      committed := committed + queue[0].words;
      for i: queue_index_t do
        if i + 1 < QUEUE_SIZE then
          queue[i] := queue[i + 1];
        end;
      end;
      clear_record(queue[QUEUE_SIZE - 1]);
      queue_count := queue_count - 1;
    end;

    -- store to queue, oldest first
    movable := !store[0].open | MOVE_OPEN_RECORDS & !store[0].status;
    if SPILL_STORE & old_store > 0 & room_seen >= MARGIN & movable then
      add_to_queue(store[0]);
      for i: store_index_t do
        if i + 1 < STORE_SIZE then
          store[i] := store[i + 1];
        end;
      end;
      clear_record(store[STORE_SIZE - 1]);
      store_count := store_count - 1;
    end;

    -- word leaving the deframer
    switch arrived
    case BODY:
      assert level < FIFO_SIZE "received word lost";
      youngest_word();
      level := level + 1;
    case IU_END:
      youngest_end();
    case LQ_DATA, LQ_STATUS, LQ_WRITE:
      entry.open := arrived != LQ_WRITE;
      entry.status := arrived = LQ_STATUS;
      entry.words := 0;
      if !SPILL_STORE | old_store = 0 & room_seen >= MARGIN then
        add_to_queue(entry);
      else
        assert store_count < STORE_SIZE "spill store full";
        store[store_count] := entry;
        store_count := store_count + 1;
      end;
    else
    end;

    -- registers for stage 2 of the next cycle
    threshold := FIFO_SIZE - level - in_flight() - offset;
    held := old_queue + (LIMIT_COUNTS_STORE ? old_store : 0);
    if SPILL_STORE & STORE_ROOM_IN_LIMIT then
      if LIMIT_SKIPS_MARGIN then
        room := (QUEUE_SIZE - old_queue >= MARGIN ? QUEUE_SIZE - old_queue - (MARGIN - 1) : 0);
      else
        room := QUEUE_SIZE - old_queue;
      end;
      limit := offset + IN_FLIGHT + 1 - MIN_WORDS * (room + STORE_SIZE - old_store);
    elsif held = 0 & !LIMIT_WHEN_EMPTY then
      limit := -1;
    else
      room := (held < QUEUE_SIZE ? QUEUE_SIZE - held : 0);
      limit := offset + IN_FLIGHT + 1 - MIN_WORDS * room;
    end;
    for a: age_t do
      if ROOM_AGE - a > 0 then
        seen_count[ROOM_AGE - a + 1] := seen_count[ROOM_AGE - a];
      end;
    end;
    seen_count[1] := old_queue;

    -- stage 1, new REQ from the target
    pending := pending + (req_new != NONE ? 1 : 0) - (granted ? 1 : 0);
    grant := granted;
    req_new := word;
    if word != NONE then
      count := count + 1;
    end;
    assert outstanding() = count "REQ bookkeeping";
    assert outstanding() <= offset "target past its offset";

    -- back to DATA IN once the write L_Q is taken
    if step = DATA_OUT & count = 0 & in_flight() = 0 & records() = 0 then
      step := IN_LQ;
    end;
  end;
end;

-- From here the model is deterministic, so a connection that cannot drain
-- ends in a state without successor, which the verifier reports as a
-- deadlock.
rule "last IU, host lets go"
  !ending & (step = IN_LQ & sent = 0 | step = DATA_OUT)
==>
begin
  ending := true;
end;

rule "next connection"
  ending & drained()
==>
begin
  ending := false;
end;


invariant "ACK never passes REQ"
  pending >= 0;

invariant "L_Qs within their bound"
  !SPILL_STORE | STORE_ROOM_IN_LIMIT | records() <= record_bound() & store_count <= store_bound();

cover "store reaches its bound"
  !SPILL_STORE | STORE_ROOM_IN_LIMIT | store_count = store_bound();

-- on in small scalings only, because the verifier's liveness pass is slow
liveness "every word acknowledged and every L_Q taken"
  !CHECK_LIVENESS | drained();
