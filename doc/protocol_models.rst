Protocol models
===============

Three small Murphi models check the parts of a channel that read protocol state
in one place and write it in another. ``model/packetized.m`` covers the
message exchange between the host streams, the queue manager, the context cache
and the targets. ``model/credit_loop.m`` follows the REQ/ACK credit loop cycle
by cycle, and ``model/lq_queue.m`` adds to it the control's L_Q queue and the
deframer's store. All are checked with rumur by ``make model``, which runs
outside CI and fails if any model reports an error, and ``make model-fails``
runs the L_Q model's failing variants. The generated C is built with
``-O2 -mcx16`` and the verifier runs on 8 threads.

Packetized exchange
-------------------

The model has one channel with two targets, two tags and three host buffers,
so a third command has to wait for a tag and tags are reused. Each target has
one LUN. The context cache has one entry, fewer than the tags, so every
change of task misses and reloads from queue table C. A task moves two units
of data in data IUs of one or two units, in either direction. The completion
stream holds two messages, and the host takes them whenever it likes.

Each rule is one whole event: a command taken from the command stream, a
selection answered or timed out, a reselection, an L_Q with its data or status
IU, a disconnect, a write burst from the host, a bus reset, or a core reset.
Arbitration lost is not a separate rule, since it only delays the next
selection. The engine keeps the queue table, the selection queue, the abort
queue and bitmap, the outstanding count of each LUN, the context cache with its
write-back, and the open TRANSFER OUT burst. Each target keeps the tasks it
was given, and a task carries the identity of the host buffer it belongs to.

The checks are:

* Ownership. A tag is held by one target only, and a tag that a target holds
  belongs to the same task in the engine. Read data, write data and every
  context used at an L_Q belong to the task that the target means. A task is
  completed with code 08h only if the host aborted it.
* Data. At each L_Q the host pointer and remaining length equal what the task
  has moved so far. Every TRANSFER carries the pointer that the host expects,
  and every COMPLETE carries the right residual length.
* Order. For each tag the host sees ACCEPTED, TRANSFER messages and COMPLETE,
  in that order. A message for a tag that has no task, a second write burst
  before the first is taken, and any protocol error are errors. The targets of
  the model are correct, so an engine that raises a protocol error against
  them is wrong.
* Progress. From every state the model can reach a state in which every
  command has completed and the stream is empty. Resets and selection timeouts
  end tasks by force, so the model has two start states, one with them and
  one without, and progress is judged in the second.

The model leaves out words, parity and iuCRC, the read stream after the
inbound FIFO, the register port and nexus writes, the second channel, a
disabled channel, QAS, more than one LUN per target and faulty targets. The
LUN queue depth is never reached because it equals the tag count. The
selection queue may be served in any order and any cache entry may be
replaced, which covers the FIFO and LRU of the design. A read data IU moves
at once, and only a write data IU can be cut by a bus reset.

Credit loop
-----------

One rule firing is one ``core_clk`` cycle. The target raises REQ whenever
``req_count - ack_count`` at the pins is below its offset. The port registers
the count (cycle 1), stage 2 updates the outstanding count and checks space,
stage 3 forms the ACK and takes the head word of the ready buffer, and the ACK
count leaves from the port register in cycle 4. In DATA IN each received word
passes the port register and two deframer stages into an 8-word inbound FIFO,
and the host may stall the read stream in any cycle. In DATA OUT the host
offers write words, the framer takes two cycles and fills a 4-word ready
buffer, which starts full. The offset is 2, 3 or 4. The space threshold of
DATA IN is held in a register, as the specification states. No other stall
or bypass is modelled.

The checks are that the target never has more than its offset outstanding,
that an ACK never passes its REQ, that every ACK in DATA OUT has a framed
word, that no received word finds the FIFO full, that every REQ is
acknowledged at the pin by cycle 4 while the host does not stall, and that
every REQ can still be acknowledged from any state.

The model leaves out phase changes within a connection, data values, the
wrap of the 8-bit counts, bus free, offsets of 0 and above 4, and the
protocol error path.

L_Q queue and store
-------------------

``model/lq_queue.m`` follows one channel's DATA IN credit loop cycle by cycle,
as the credit loop model does, and adds the control's L_Q queue of ``D``
entries, the store of ``S`` records and the inbound FIFO. The target sends any
sequence of L_Qs, each followed by a data IU of at least one word and its CRC
or by a status IU, or a write L_Q after which it changes to DATA OUT. It may
pause between IUs and can make a data IU as long as it likes. A whole L_Q goes
to the queue if the store is empty and the receiver, which sees the queue's
count two cycles late, sees at least three free entries. Otherwise it goes to
the store, which moves its oldest record under the same rule, one a cycle. A
data record may move once its L_Q is whole, and a status record once its
status IU has ended. The words of a data IU wait in the FIFO until the control
takes their L_Q. In any cycle the host may hold the completion stream or the
read stream. The L_Q limit counts as room the store's free records and the
queue's free entries but two, as the design does.

The checks are that no L_Q finds the queue or the store full, that no received
word finds the FIFO full, and that once the target has ended an IU and the host
lets go, the channel reaches ``req_count`` equal to ``ack_count`` with every
L_Q taken (a deadlock otherwise, and in one scaling rumur's liveness property
as well). The model leaves out errors and bus resets, data values, the wrap of
the counts, the DATA OUT traffic, the control's lookup time and the store's
SRAM latency.

The full design (offset 255, ``D`` = 8, a 256-word FIFO and 127 records) is too
large to search, so the model is checked at several scalings of the numbers
that appear only in comparisons of counts: the offset, ``D``, the words ``K``
of an L_Q with the shortest IU after it, the FIFO's size and ``S``. The timing
is the design's in every scaling: the port register, the two deframer stages,
the four-cycle loop, the limit's threshold from counts one cycle old, and a
receiver that sees the queue two cycles late. The queue cannot overflow because
an entry is added only while three are seen free and at most two can have been
added since, which holds for any ``D``, ``K`` or offset, and the model fails
with a margin of two. The store cannot overflow because the limit grants an ACK
only while every L_Q that the target can still complete fits into the room
left. The limit is off with the queue and the store empty once
``K * (D - 2 + S) > offset + 5``, so that the target can send its whole offset
and end its phase; each scaling keeps to that, and the design has
7 * 63 = 441 against 260 at offset 255, since it counts at most 63 places.

Results
-------

======================= =========== ============= ============ ===========
Model                   States      Rules fired   Run time     State size
======================= =========== ============= ============ ===========
``packetized.m``        18,921,568  104,599,114   141 s        235 bits
``credit_loop.m``       2,299       7,130         below 1 s    50 bits
``lq_queue.m``          39,143,512  164,398,854   342 s
``lq_queue_words``      13,095,277  55,144,257    112 s
``lq_queue_depth``      8,619,610   37,308,195    71 s
``lq_queue_bus``        16,321,703  60,398,390    130 s
``lq_queue_live``       622,986     2,371,890     31 s
======================= =========== ============= ============ ===========

All models report no error with the choices below. The packetized model
has a boolean constant for each of its five findings, and setting one to
false brings its counterexample back within a second. For the credit loop,
``FRESH_THRESHOLD`` does the same. The L_Q model's runs, on 4 threads, are
its scalings:

=================== ============================================================
Run                 Scaling
=================== ============================================================
``lq_queue.m``      L_Q 1 word, ``K`` = 3, ``D`` = 4, offsets 1 to 9, FIFO 10,
                    ``S`` = 3
``lq_queue_words``  L_Q 2 words, ``K`` = 4, offsets 1 to 10, FIFO 11, ``S`` = 2
``lq_queue_depth``  ``D`` = 5, offsets 1 to 9, FIFO 10, ``S`` = 2
``lq_queue_bus``    the design's words (L_Q 5, status IU 3, ``K`` = 7), offsets 1
                    to 8, FIFO 9, ``S`` = 2
``lq_queue_live``   offsets 1 to 6, FIFO 7, ``S`` = 2, with the liveness property
=================== ============================================================

``make model-fails`` passes only if each of seven variants fails with its own
message: no store (an L_Q finds the queue full), the limit on with the queue
empty and no store (a deadlock, and the liveness property violated), the
limit counting the queue alone (the bound), the queue's last two entries
counted as room (the store full), a data record that waits for its IU's end
(a deadlock), and a margin of two (the queue full).

Findings
--------

Context entry kept after COMPLETE
  Task A (target 1, tag 0) completes while its context stays in the cache.
  Task B for target 1 is given tag 0. When target 1 sends a data L_Q for tag
  0, the lookup hits A's stale entry and B's data would go to A's buffer. A
  later write-back of that entry would also overwrite B's pointer in queue
  table C. The specification (Tasks and contexts) must say that a COMPLETE of
  any code invalidates the tag's context entry, and that an invalidated
  active context is not written back.

ABORT of a task not yet selected
  Task B is accepted but still in the selection queue when its ABORT arrives.
  The engine sends ABORT TASK first, the target answers for a tag it never
  had, and the queued command is sent later, so the target gets a task that
  it was told to drop while the tag may already be free. We decided that an
  ABORT of a task whose command has not been sent takes it out of the
  selection queue and completes it at once with code 08h, status 0 and the
  full length as residual, without bus traffic. The interface (ABORT TASK)
  must say so.

Selection timeout of ABORT TASK
  The Errors table completes a task with code 10h on ``sel_timeout``. For an
  ABORT TASK the target already holds the task, so the tag would be freed
  while a target can still reselect with it. We decided that a selection
  timeout of ABORT TASK is handled like a protocol error: ``bus_reset_out``
  is held until ``bus_reset_in``, and every task then completes with 04h.

Bus reset during a connection
  A write task sends a data L_Q for one unit and the host takes its TRANSFER
  OUT. A bus reset follows, and COMPLETE (04h) reports the residual from queue
  table C, which has not seen the active context. The residual is one unit too
  large. The bus reset must write back the active context before the
  COMPLETE messages. We also decided that the residual always equals the task
  length less the sum of ``n`` over its TRANSFER messages, whole IUs or cut
  ones, so the host can check it from the stream alone.

ABORT crossing the reuse of its tag
  Task A completes on tag 0 while its COMPLETE is still in the stream. The
  engine gives tag 0 to the next NEW TASK (task B), and the host, not yet
  aware that A has ended, sends ABORT for tag 0. The engine cannot tell the
  two apart and aborts B. The interface (ABORT TASK) must state that an ABORT
  acts on the task that holds the tag when the engine takes the ABORT's
  first beat, and that a host which sends ABORT only after taking the
  ACCEPTED of every NEW TASK sent before it never hits a newer task. The
  model's host follows that rule.

Stale space threshold in DATA IN
  With offset 2 and the read stream stalled from the start, the threshold
  register is computed from the FIFO level and the words in flight of the
  cycle before. It does not yet count the word that the port registers in
  that cycle, while the outstanding count in stage 2 does. Stage 2 then grants
  one ACK too many, and the ninth word arrives at a full 8-word FIFO. The
  specification (Credit loop) must say that the threshold register is loaded
  with the level and the words in flight as they will be in the next cycle,
  that is after this cycle's FIFO write and read and with the word being
  registered at the port.

Loop length and FIFO size
  Without any stall from the host, the four-cycle loop of DATA IN holds only
  while the FIFO has at least offset + D + 2 words, where D is the number of
  deframer stages between the port register and the FIFO. With D = 2 and
  offset 4 an 8-word FIFO holds and a 7-word FIFO does not. No word is lost
  either way, so this is a limit on the loop time only. For the design this
  means an offset above 254 - D makes the target wait for space although
  the FIFO is draining. The interface (Word counts and phases) should qualify
  the four-cycle promise for such offsets, or the nexus table should limit
  the offset.

In DATA OUT the loop holds when the ready buffer has at least two words more
than the framer's stages (4 words with two stages, 5 with three). The
specification's 8 words against a refill of about six cycles is within that.

L_Q store without the store's records in the limit
  With the limit counting the queue alone, the queue settles two entries
  below full, where the limit keeps granting ACKs to a target that holds its
  offset full, and every new L_Q goes to the store until the store is full
  (variant ``lq_queue_room``). The limit must count the store's free records
  as its room.

The queue's last two entries as room
  With the store in use an L_Q enters the queue only while three entries are
  free, so counting the last two as room let a target complete two L_Qs more
  than the nearly full store could take (variant ``lq_margin_room``). The RTL
  had that fault, and the bench run ``lq_burst`` now holds 200 one-word IUs to
  show it.

Open data record behind a full FIFO
  A data record that waits in the store until its IU ends can never move when
  the IU is longer than the FIFO's room: its words stay uncommitted until its
  L_Q is answered, the space rule stops the ACKs and the IU never ends
  (variant ``lq_whole_records``). A data L_Q must leave the store once the
  records before it have gone, with its IU still arriving. The RTL had that
  fault too, and the bench run ``lq_burst`` shows it with a 3000-byte IU
  behind 12 held one-word IUs.

Margin of three
  An L_Q enters the queue only while the receiver sees three free entries,
  since its view is two cycles old and at most one entry is added a cycle.
  With a margin of two the queue overflows (variant ``lq_margin_2``).

Decided without a counterexample
--------------------------------

This choice was needed to write the models and is not stated today:

* The abort bit of a tag is cleared, and a queued abort of the tag dropped,
  at its COMPLETE of any code.

Directed tests
--------------

Each finding becomes one test of the testbench:

1. Stale context. Keep all tags but one busy with tasks on other targets
   that do not reselect, spread over LUNs to stay within the queue depth.
   Run a read task A on target 1 to its status, then start a read task B on
   target 1, which must get A's tag. Target 1 reselects and sends a data IU
   for B. The data must land at B's host pointer, and B's TRANSFER IN must
   carry B's pointer. No protocol error is counted.
2. Abort before selection. Keep the bus busy with another target's
   connection, send NEW TASK A and then ABORT for A's tag. Expect COMPLETE
   for A with code 08h, status 0 and residual equal to the length, and no
   selection of A's target.
3. Abort selection timeout. Send task A, let the target take the command and
   disconnect, then ABORT A and answer its selection with ``sel_timeout``.
   Expect ``bus_reset_out`` until ``bus_reset_in``, then COMPLETE with 04h for
   every task, and A's tag free only after its COMPLETE.
4. Bus reset in a write IU. Send a write task of 8 bytes. The target sends an
   L_Q of type data with length 4 and asks for words, the host takes the
   TRANSFER OUT, and ``bus_reset_in`` rises before any word is sent. Expect
   the burst to be taken and discarded, and COMPLETE with 04h and residual 4.
5. ABORT meeting tag reuse. With every other tag busy as in test 1, hold
   ``cpl_ready`` at 0 and let task A's status arrive. Send NEW TASK B, wait
   until the engine has taken it, and send ABORT with A's tag. Then raise
   ``cpl_ready``. Expect COMPLETE of A with its own status, ACCEPTED of B
   with the same tag, and COMPLETE of B with 08h, as the interface states
   for an ABORT that reaches a reused tag.
6. FIFO full in DATA IN. Set offset 2, hold ``rd_ready`` at 0, and let the
   target send whenever it may. Expect ``ack_count`` to stop after 254 words
   with 256 words received, no protocol error, and every word to appear in
   order once ``rd_ready`` rises.
7. Loop time. With ``rd_ready`` held at 1 and offset 16 in DATA IN, and with
   the ready buffer full in DATA OUT, every ACK must reach the pin by the
   fourth cycle of its REQ. Repeat DATA IN with offset 255 and expect no word
   lost, with a longer loop allowed.
