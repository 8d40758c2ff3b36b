Specification of scsi_engine
============================

``scsi_engine`` is the packetized initiator engine of a dual-channel Ultra320
SCSI host adapter. Each channel takes commands from the host bridge, keeps
them in a queue table indexed by tag, sends them to targets as information
units (IUs), and moves data and status between the bus and host memory. The
two channels are identical and share one register port. The block is built
flat in IHP SG13G2 with twelve SRAM macros, for 7.3 ns in the base stepping
and 7.0 ns after a timing ECO on the routed base database. Its ports,
registers and bus protocol are given in the interface description
(Interface of scsi_engine). This page gives the inside: units, pipelines,
memories, clocks, resets, floorplan and test.

Units
-----

Each channel (``u_channel0``, ``u_channel1``, module ``scsi_channel``) holds
the units below. The plan gave each unit a cell figure for one channel. The
last column is what synthesis of the frozen RTL gives for both channels
together (``make unit-cells``). That report comes from a second synthesis that
keeps the units apart but still optimises across their borders, so its total
is 1.2% above the flat netlist's.

============================ ================================================ =========== ===============
Unit (module)                Function                                         Plan, one   Synthesis, both
                                                                              channel     channels
============================ ================================================ =========== ===============
``xcvr_port``                First and last flops of every south-edge port    900         857
``iu_deframer``              Parses L_Q, data and status IUs, checks iuCRC
                             and parity, steers bytes into the inbound FIFO   1,800       2,123
``iu_framer``                Builds L_Q, command and data IUs, steers bytes,
                             adds iuCRC and parity                            2,200       4,094
``ready_buffer``             The 8 framed words waiting for their ACKs        in framer   2,270
``credit_counter``           Outstanding REQs against the offset, ACK count   500         776
``bus_sequencer``            Arbitration with QAS, selection, reselection,
                             phases, bus reset                                1,500       281
``queue_manager``            Tag allocation, queue and nexus table access     2,500       19,416
``context_cache``            Active contexts in flops, lookup at reselection  4,500 at 8  2,720 at 4
``fifo_control``             Pointers, level and space of the two FIFOs       600         2,487
``host_command_port``,       Command, completion and data streams with skid
``host_data_port``           buffers                                          1,600       5,607
``scsi_channel``,            Logic between the units and the control clock
``channel_data_path``        gate                                             none        2,639
============================ ================================================ =========== ===============

The shared part holds the register port and its crossing (``u_register_port``),
the register file, the reset synchronizers and test control. The plan gave it
about 1,000 cells, and synthesis gives 1,330. At 8 contexts the plan summed to
about 33,200 cells. One context was planned at about 560 cells in each
channel, so the context depth (parameter ``CONTEXTS``, 4 to 12) was to be set
from the first synthesis to come nearest 32,000 cells.

The first synthesis gave 40,638 cells at 8 contexts. The queue manager came to
about 8,700 cells per channel instead of 2,500, because its two 256-bit
bitmaps with indexed reads and writes and the registered search for the next
free tag do not fit the plan's figure. The queue of waiting L_Qs and the
deframer's queue of ended IUs (review finding R12) do not fit it either. The
context cache at 4 contexts comes to about 1,360 cells per channel. The depth
is therefore set to 4, the lower bound.

The planned size of the engine is restated as the measured size of the frozen
RTL: 44,082 standard cells after flat synthesis at 4 contexts, with the 12
SRAM macros apart. This is 38% above the first plan's 32,000. Release 1.2's
RTL, with the L_Q store (see Credit loop), gives 44,944. Release 1.3
synthesizes the same RTL with clock gates on the register enables (see
Clocks), which take out the enable multiplexers: 34,575 cells.

Data path
---------

Each channel moves one 32-bit word per cycle in each direction in the data
phase of that direction. A SCSI bus carries one direction at a time.

Outbound, a host write word enters the outbound FIFO. The framer reads it,
captures it in a flop row beside the macro, steers its bytes into bus order
and passes it through the CRC-32 step. The framed word waits in the 8-word
ready buffer beside the south port registers and leaves from the port
register when its ACK does. The L_Q and command IUs are framed from the queue
tables into the same buffer before their phase begins.

Inbound, each word is checked for parity and passed through the CRC-32 step
as received, in wire order. The deframer parses the L_Q IU and writes the
words of a read data IU, still in wire order, to the inbound FIFO. The host
data port reads the FIFO, steers each burst's bytes into host order and sends
them on the read stream.

The host data port keeps the bursts released by TRANSFER IN messages in a
queue of four until it starts reading them, and it starts a burst once every
word of the one before has been read from the FIFO. The task engine counts the
TRANSFER IN messages whose bursts have not started (from the message register
to the queue) and sends the next only while it counts fewer than four, so a
target that sends many short read IUs while the host holds the read stream
waits at the task engine, as it does for a held completion stream, and never
overruns the queue.

An IU that ends early (a bus reset in its data) leaves a cut in the FIFO after
its last word. When the read side reaches the cut, it sends zero words for the
rest of that IU's burst, and the next burst starts at the cut. The FIFO
control keeps the cuts in a queue of six, oldest first, because the host may
hold the read stream across several bus resets. An IU gets its cut once it is
accepted, and its burst reaches the cut before its last word, so at most six
cuts wait at once: the burst being read, the four released bursts behind it,
and the IU whose TRANSFER IN waits at the task engine for a place among them.

The words of a read data IU are written before the control has answered its
L_Q. They stay between the FIFO's commit and write pointers, where the read
side cannot see them, until the answer comes. An accepted IU moves the commit
pointer to its end, and a refused IU with words moves the write pointer back
to the commit pointer. The answers come in the order of the data L_Qs, and
each is registered beside the FIFO control before it moves a pointer. The
control may take much longer than an IU to answer, for example while the
completion stream is held, so the deframer keeps a queue of the data IUs that
ended before their answer (9 entries, one more than the control's L_Q queue,
because the control answers the L_Q it has taken within a few cycles). Each
entry holds the IU's end in the FIFO and whether it was cut and had iuCRC or
parity errors, and whether its iuCRC word came and was wrong. The IUs of L_Qs
that wait in the deframer's store (see Credit loop) keep the same facts in
their records and enter this queue when their L_Qs are replayed. A refused IU
without words moves no pointer, so the IUs behind it stay. A refused IU with
words also takes the words of every IU behind it, which are then delivered as
cut IUs. Only a protocol error refuses such an IU, and the bus reset that
follows drops every waiting L_Q together with its IU. An iuCRC error is
counted when its IU is accepted, so a refused IU adds nothing to the count.

The deframer cannot tell a write's data L_Q from a read's, so after any data
L_Q it takes the words that follow in DATA IN as that L_Q's data IU. The
control refuses a write's L_Q. A refusal that comes before the first word of
the IU ends the IU, and the next word starts an L_Q, as a change to DATA OUT
does. Words that came before the refusal of a write's L_Q are IUs that the
target sent too early, and they are lost, so the deframer raises a protocol
error for every refused IU with words. Where the control refused the IU for a
protocol error of its own, the sequencer is already resetting the bus and
counts only the first.

Steering comes after the FIFO on the inbound side because it needs the task's
host pointer, which is known only once the L_Q's context has been looked up.
The target may already have sent up to its offset in words by then (255 at
most), far more than a flop buffer could hold, while the FIFO has room for
them by the flow control rule.

CRC-32 therefore always sees whole wire-order words, one per cycle, through one
XOR tree of about six levels in each direction.

Byte steering
~~~~~~~~~~~~~

A data IU of ``n`` bytes for the host pointer ``p`` has byte ``k`` at host
address ``p + k``. With ``s = p % 4``, host word ``j`` of the burst holds bus
bytes ``4j - s`` to ``4j - s + 3``, and bytes outside the IU are 0. Each
direction keeps the last word in a register and builds the next from it and
the new word with a 4-way byte shift, so steering adds one cycle and no
bubble. The framer steers host words into bus order before the CRC step, and
the host data port steers bus words into host order after the inbound FIFO. For example, with ``p = 1002h`` and ``n = 5``, the bus words are
``{b3 b2 b1 b0}``, ``{0 0 0 b4}`` and CRC, and the host words are
``{b1 b0 0 0}`` and ``{0 b4 b3 b2}``.

Credit loop
~~~~~~~~~~~

The loop from ``req_count`` at the pin to ``ack_count`` at the pin takes at
most four cycles:

===== ========================================================================
Cycle Step
===== ========================================================================
1     ``req_count`` is registered at the port
2     Outstanding count updated, compared with the offset, space checked
3     ACK count formed, in DATA OUT the ready buffer's head word selected
4     ``ack_count`` and, in DATA OUT, ``tx_data`` leave from the port registers
===== ========================================================================

In DATA OUT, the space check counts framed words in the ready buffer that are
not yet promised to an ACK, so an ACK never runs ahead of its word. In DATA
IN, it is the rule of the interface (free FIFO space, less the words between
the port and the FIFO, less what the target may still send). The threshold
that the compare uses is kept in a register and updated each cycle, loaded
with the FIFO level and the words in flight as they will be in the next cycle
(a threshold one cycle stale grants one ACK too many), so stage 2 is one adder
and one compare.

L_Qs that arrive while the task engine waits, for example on a held
completion stream, must be kept until it takes them. An L_Q and the IU after
it take at least 7 words (an L_Q and a one-word data IU), and the target may
send a whole offset of words before the first ACK of a phase. So with
``W`` words of credit left (offset less outstanding REQs, plus up to 4 words
already received but not yet counted) the target can complete at most
``W / 7 + 1`` more L_Qs, which is 38 at offset 255. The control's L_Q queue
holds 8, so the deframer keeps every L_Q that finds fewer than three free
entries there (the free count it sees is a cycle or two old) in a store, and
replays them to the control in order as entries free up. The store is the
outbound FIFO, which DATA IN leaves idle. Each L_Q takes a record of two
words there:

====== =========================================================================
Word   Content
====== =========================================================================
0      ``[31:30]`` kind (0 data, 1 status, 2 malformed, 3 status IU missing),
       ``[29:26]`` target, ``[25:18]`` tag, ``[17]`` length above 16 bits,
       ``[15:0]`` length of a data IU, or ``[8]`` iuCRC good and ``[7:0]`` SCSI
       status of a status IU
1      Data IU only: ``[13]`` iuCRC word wrong, ``[12]`` words written, ``[11]``
       parity error, ``[10]`` iuCRC error, ``[9]`` cut, ``[8:0]`` end of the IU in
       the inbound FIFO
====== =========================================================================

A data L_Q's record is opened at the L_Q and closed at the end of its IU, whose
words go into the inbound FIFO as usual. A replayed data IU enters the
deframer's queue of ended IUs with the end and flags of its record, so that
queue keeps its 9 entries. Replay takes 5 cycles a record and waits for
three free entries in the control's queue and room in the deframer's. An open
record does not wait for its IU to end: once every record before it has gone,
its L_Q is presented from the fields that the deframer parsed, which the IU in
progress still holds, its first word is dropped from the store, and the IU
goes on as one whose L_Q went straight to the control. A data IU can be far
longer than the inbound FIFO's room, and its words stay uncommitted until its
L_Q is answered, so it could never end otherwise.

A second DATA IN limit in the credit loop keeps the L_Qs within the free
places. These are the store's free records (at most 127) and the queue's free
entries but two, since an L_Q enters the queue only while three are free, and
at most 63 are counted. We count 4 words in flight, because the free count
reaches the credit counter a cycle late, and grant an ACK only while the
outstanding count exceeds offset + 5 - 7 * free places. This threshold is
registered in the same way. With the store empty there are at least 127 free
places, so the limit never holds an ACK at any offset up to 255. It holds ACKs
only once the store has about 90 records, which takes a run of about 100 short
IUs while the host holds the completion stream, and then lets the target go on
as the control takes L_Qs. While a write burst holds the outbound FIFO there
is no store, and the limit is off with the queue empty, as it was before the
store, because held it would keep back the last words of a connection.

Both limits count the connected target's offset only, but the target that
connects next may send its own whole offset before its first ACK, so each
connection must end with room for the largest offset in use. The credit
counter keeps that offset ``X`` in a register. It is the largest offset loaded
for a connection since the last bus reset, or written into a LUN 0 entry of
the nexus table since then, because only a target selected in that time holds
tasks, and a new offset takes effect at its next connection. The ACK that lets
the target change phase or go bus free, that of the last word of an IU while
no other REQ is outstanding, is granted only while the FIFO level and the
words in flight come to at most ``261 - X``, and while the store can be used,
only while ``7 * free places >= X + 16``. The first leaves room for ``X - 5``
data words, since every connection starts with an L_Q that the FIFO does not
keep, and the second for the ``(X - 5) / 7 + 1`` L_Qs of the next target and
two more. The free places are registered once before this check, to keep it
off the path of the L_Q threshold, so they are two cycles old, and the two
places cover the L_Qs that the current target can complete meanwhile.

Both checks go into one register a cycle ahead, like the thresholds, and the last
REQ is found by comparing the REQ count with a registered ACK count plus one.
The REQ that such an ACK answers is the newest, and the deframer parses a word
two cycles after the port registers it, so the deframer reports whether the
word that it parses next, or the one after, ends a data or status IU, or
whether the last word parsed did. In DATA OUT the credit counter marks the
framed words not yet promised that end a command or data IU. A held ACK goes
out once the room is there or once the next REQ arrives. With every target at
offset 32 and a host that keeps up, the FIFO holds about 10 words at the end
of a long read, far below ``261 - X``, so such ACKs never wait. With a target
of offset 255 in use, a connection ends only once the FIFO holds at most 6
words and 39 places are free. A write's L_Q is not checked, since the target's
next phase is DATA OUT, whose data IU ends with a checked ACK, and the DATA
OUT check also covers a connection that follows a bus reset while the host has
not yet read the words of the connection before it.

Three rules keep the store and the control in order. The control takes no
action on a disconnect and starts no selection while the store holds L_Qs, so
a disconnect's write-back still comes after every L_Q before it. It opens no
write burst while the store is busy, because the burst's words would go into
the same FIFO. A target may send other IUs between a write's L_Q and its data,
and if the store still holds L_Qs that it cannot move when the control reaches
the write, the control raises a protocol error. The store is used only while
no write burst holds the outbound FIFO, which in DATA IN happens only while
the host still supplies the rest of a TRANSFER OUT burst that a bus reset cut,
or when a target sends read IUs between a write's L_Q and its data. An L_Q
that then finds the queue full is dropped as before, and every L_Q after it is
refused as malformed until the bus reset. A refusal, a bus reset or the end of
every task after one empties the store.

The store was chosen as the fix that adds least logic. With the units kept
apart, synthesis gives 911 cells more for both channels (45,511 against
44,600), 108 of them registers, and the flat netlist has 44,999 cells against
44,094. Queues deep enough for the whole offset (38 L_Qs
in the control and 39 ended IUs in the deframer, 53 bits an L_Q) gave 16,807
cells more (61,407), which do not fit the die at the fixed outline. Records
written into the inbound FIFO between the data IUs would add less logic
still, but the host data port would have to skip them and share the FIFO's
read port with them, which stalls the read stream, so they were not built.
Lowering the offset that the engine accepts was not considered a fix.

The ready buffer is refilled about six cycles after a word leaves it, so 8
words keep the stream at one word per cycle. These registers and the buffer
sit within 150 um of the south edge.

Tasks and contexts
------------------

The queue manager keeps the next free tag in a register, found from the
256-bit free-tag bitmap one cycle ahead of its use. A NEW TASK command takes
that tag, writes queue tables A, B and C, adds one to the LUN's outstanding
count in the nexus table, and sends ACCEPTED. The task then waits in the
selection queue (a FIFO of 16 tags per channel) for the bus sequencer.

A connection works on one task at a time, the active context. The context
cache holds up to ``CONTEXTS`` contexts in flops: target, tag, LUN, direction,
host pointer, remaining length and error flags. The target's offset, period
and width are read from its LUN 0 nexus entry at each connection: while the
command is framed ahead of a selection, and at a reselection. The read of a
reselection takes the nexus port in any cycle that no register access and no
write of an outstanding count needs, so it waits two cycles at most and goes
ahead of the other jobs of the port. Its values go out from the row that
captures them, and they reach the pins 6 to 8 cycles after ``resel``, by the
target's first REQ.
At each L_Q the cache compares target and tag against every entry in one
cycle, registers the hit, and reads the entry in the next. On a miss the
context is reloaded from queue table C and the nexus table a few cycles later.
A reload is done only if the tag is in use and table C's target equals the
target, else it is a protocol error. An L_Q may still wait in the L_Q queue
after its target has disconnected and another has reselected, so each entry
keeps the target that was connected when the L_Q came. Every disconnect, and
every change of task within a connection, writes the active context's pointer
and remaining length back to table C. The write-back of a disconnect waits
until the L_Qs that came before it have been taken, so that it saves the last
of their contexts. The least recently used entry is replaced. Any number of
the 256 tags may be outstanding.

At a status IU the task is completed: COMPLETE is sent with the residual
length, the tag is freed, its context entry is invalidated (and not written
back), and the LUN's outstanding count falls by one. A bus reset writes the
active context back before it completes the tasks, so every residual is the
task's length less the bytes of its TRANSFER messages. The clean-up then waits
for a NEW TASK that the command intake admitted before the reset, so that the
task is in use and its tag in the selection queue by the time the selection
and abort queues are cleared and the sweep over the 256 tags begins. From the
protocol error or bus reset until the sweep has ended the intake admits no
NEW TASK, but it still takes ABORT commands. Their queue entries are dropped
as the sweep completes their tasks.

Aborts wait in a 4-entry queue per channel, and ``cmd_ready`` is 0 for an
ABORT while it is full. The abort bitmap (256 bits) marks tags whose ABORT
TASK has been sent, so that their status completes with code ABORTED.

The head of the selection queue is framed before the bus is free, so an
ABORT can arrive for a command that is framed and waits for the bus. Its tag
is compared with the framed one as the ABORT enters the queue. On a match the
task engine drops its selection request and, if the sequencer is still idle a
cycle later and so has not begun to arbitrate, withdraws the command: the
control's flush discards the framed words, and the task engine takes the
abort from the queue. The task is still in the selection queue, so it ends
there with 08h as for any abort before selection, and nothing is sent. Once
the sequencer has begun to arbitrate, the command goes out and the abort
follows it as an ABORT TASK.

Memories
--------

All twelve memories are kit macros, with every port registered on both sides.
Read data goes straight from the macro pins into a flop row beside the macro,
because clock to ``DOUT`` is 5.15 to 5.57 ns at the slow corner. Byte masks are
tied on, BIST inputs are tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1.
Each macro is used through a wrapper (``sram_sp_256x64``, ``sram_sp_256x32``,
``sram_dp_256x32``), whose macro instance is ``u_macro``.

========== ================================== ================ ======================
Instance   Macro                              Size (um)        Content per entry
========== ================================== ================ ======================
u_queue_a  RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  CDB bytes 0 to 7
u_queue_b  RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  CDB bytes 8 to 15
u_queue_c  RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  Task state, below
u_nexus    RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78  Nexus entry
u_fifo_out RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97  Outbound data words, or
                                                               waiting L_Qs in DATA IN
u_fifo_in  RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97  Inbound data words
========== ================================== ================ ======================

Queue table C, per tag:

======== ===========================================
Bits     Field
======== ===========================================
[31:0]   Current host pointer
[51:32]  Remaining length in bytes
[55:52]  Target ID
[59:56]  LUN
[61:60]  Task attribute until the command IU is sent, then the task's
         parity error (61) and iuCRC error (60) flags
[62]     Direction, 1 for read
[63]     Reserved, 0
======== ===========================================

CDB byte 0 is in bits [7:0] of table A. The nexus table's entry is given in the
interface description. Tables A and B share one write-data bus, and their read
data is selected in the channel between them, so about 150 nets leave that
channel. The FIFOs write on port A and read on port B.

Clocks
------

========== ============================= ====================== =========
Clock      Source                        func                   shift
========== ============================= ====================== =========
core_clk   Port, north edge centre       7.3 ns (7.0 after ECO) 40 ns
reg_clk    Port, west edge               20 ns, asynchronous    40 ns
========== ============================= ====================== =========

Setup uncertainty is 3% of each clock's period and hold uncertainty is 50 ps,
in both modes. In ``shift``, ``scan_en`` and ``test_mode`` are held at 1.

The SRAM clock pins are fed from an earlier point of the ``core_clk`` tree
than the registers, about 0.7 ns ahead at the slow corner and about 0.3 ns at
the fast corner. This gives the read path back time and covers most of the
macros' input hold (0.85 ns on ``ADDR``, up to 1.11 ns on ``DIN`` at the slow
corner). At most one delay cell on each SRAM input covers the rest, about
750 cells placed in the macro channels. The tree is otherwise balanced, and
the port registers of each edge stay near their mean arrival. The branch is
built on placement estimates, with which the registers read about 0.1 ns later
than after routing, so it aims 0.8 ns ahead. The routed base of the frozen RTL
has 0.850 ns at the slow corner and 0.360 ns at the fast one, extracted with
each corner's wire capacitance as the sign-off takes it (run
``signoff_03``).

Clock gates are instantiated through one wrapper, ``clock_gate``, around
``sg13g2_slgcp_1``, with ``scan_en`` on its test enable. They gate the context
entries, the free-tag and abort bitmaps, the configuration registers and a
disabled channel.

Synthesis adds gates of the same cell on the enables of the other registers,
about five registers to a gate, and the layout joins their test enables to
``scan_en``. A register that loads only on some cycles (a pipeline stage
behind its valid bit, a counter, a skid or queue entry) then sees no clock edge
while it holds. About two thirds of the registers sit behind such a gate, and
the workload's power is dominated by the registers' clock pins and the clock
tree where they are not gated (see the integration notes, Power). The
function at the ports is unchanged, and the equivalence check proves the
netlist against the RTL with the gates in place.

Resets and the register crossing
--------------------------------

``reg_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer on ``reg_clk``. ``core_rst_n`` is handled so that a core reset
can never complete a register access with a value from the reset:

1. ``core_rst_n`` is synchronized into ``core_clk`` (two flops). Its output,
   the quiesce signal, stops every port transfer within three cycles.
2. It is also synchronized into ``reg_clk`` (two flops). While that output is
   1 the register side holds back every acknowledge, and keeps its request up.
3. That hold is synchronized back into ``core_clk`` (two flops). Once it and
   the quiesce signal are both 1, a flop asserts the engine's internal reset,
   which clears every ``core_clk`` flop asynchronously.
4. When ``core_rst_n`` rises, the internal reset and quiesce are released
   together after the two-flop synchronizer, and the register side's hold
   falls after its own two flops. An access held across the reset is then
   performed again from the start.

The internal reset thus comes about 100 ns after the pin falls, and the pin's
minimum low time of 200 ns leaves at least 100 ns of internal reset. None of
these synchronizer flops has a reset, so none can change asynchronously inside
another domain. They settle within the minimum reset length at power-up,
when both resets must be asserted together.

The register side holds the address, write data and write flag in registers
that no reset clears, loaded only when a new request starts. A reset of the
register side alone drops the request, and the core side sees a whole request
or none, always with the data that was issued. The register side raises a
request only while it sees the acknowledge low, and its minimum reset length
covers the time for the core side to return to idle (about three cycles of
each clock).

With ``test_mode`` at 1 the internal resets follow the pins directly.

The register file sits on the core side. It decodes the address, holds the
channel registers and error counts, and passes nexus table accesses to the
channel's queue manager, which answers within eight cycles.

Unit interfaces inside a channel
--------------------------------

``scsi_channel`` connects three groups: the data path (``xcvr_port``,
``credit_counter``, ``iu_framer``, ``iu_deframer``, ``fifo_control``,
``host_data_port`` and the FIFO wrappers), the control (``bus_sequencer``,
``queue_manager``, ``context_cache``, ``host_command_port``, the queue and
nexus wrappers) and the register file. All signals are in ``core_clk``, valid/
ready pairs move an item when both are 1, and one-cycle pulses are named as
such.

Transceiver control, ``xcvr_port`` to and from ``bus_sequencer`` (registered
copies of the pins): ``bus_free``, ``bus_reset_in``, ``arb_won``,
``arb_lost``, ``sel_done``, ``sel_timeout``, ``resel``, ``resel_id[3:0]``,
``phase[2:0]`` in, and ``arb_start``, ``sel_start``, ``sel_id[3:0]``,
``xfer_period[7:0]``, ``xfer_wide``, ``bus_reset_out``, ``own_id[3:0]``,
``qas`` out.

Control to data path:

=================================== ==========================================================
Signal                              Meaning
=================================== ==========================================================
``connected``                       The bus is connected (sequencer's view)
``offset[7:0]``                     Offset of the connected target, 0 until loaded
``frame_cmd_valid``, ``_ready``     Frame an L_Q of type command and a command IU
``frame_cmd_tag[7:0]``, ``_lun``,   Fields of the two IUs; ``_tmf`` is 01h for ABORT TASK
``_attr[1:0]``, ``_tmf[7:0]``,
``_length[19:0]``, ``_cdb[127:0]``
``out_iu_valid``, ``_ready``        Frame a data IU from the outbound FIFO
``out_iu_length[15:0]``,            ``n``, ``p % 4`` and the burst's host word count ``w``
``out_iu_align[1:0]``,
``out_iu_words[14:0]``
``lq_reply_valid``                  Pulse: the answer to the oldest data L_Q not yet answered
``lq_reply_accept``                 1: keep the read data IU that follows in DATA IN;
                                    0: drop its words (the FIFO's write pointer goes back)
``lq_reply_clear``                  Pulse at a bus reset: every L_Q not yet answered is dropped
                                    with its IU
``lq_room[3:0]``                    Free entries of the L_Q queue (0 to 8), for the credit
                                    loop's L_Q limit
``in_release_valid``                Pulse: a TRANSFER IN was taken by the completion stream;
``in_release_length[15:0]``,        the read side sends this burst next, ``w`` words,
``in_release_align[1:0]``,          steered for ``p % 4``
``in_release_words[14:0]``
``flush``                           Pulse, from the sequencer or from the control as it
                                    withdraws a framed command: discard the ready buffer
                                    and the framer's IU; drain the rest of the current
                                    TRANSFER OUT burst, and the whole burst of a data IU
                                    still offered on ``out_iu_valid``; end the current read
                                    data IU, so that its burst is finished with zero words
=================================== ==========================================================

Data path to control:

=================================== ==========================================================
Signal                              Meaning
=================================== ==========================================================
``lq_valid``                        Pulse: an L_Q IU was received whole
``lq_type[7:0]``, ``lq_tag[7:0]``,  Its fields; ``lq_crc_ok`` is 0 on an iuCRC or parity error
``lq_lun[3:0]``,
``lq_length[23:0]``, ``lq_crc_ok``
``status_valid``                    Pulse: a status IU was received whole
``status_code[7:0]``, ``status_ok`` SCSI status; ``status_ok`` is 0 on an iuCRC or parity error
``data_in_done``                    Pulse: a read data IU ended; with ``data_in_crc_error``,
                                    ``data_in_parity_error``
``data_out_done``                   Pulse: the last word of a data IU left the port
``cmd_out_done``                    Pulse: the last word of a command IU left the port
``protocol_error``                  Pulse: offset overrun, a phase other than DATA IN/OUT, or
                                    a refused data IU with words
``parity_error_event``,             Pulses for the error counts
``crc_error_event``
``out_burst_idle``                  No TRANSFER OUT burst is open, a new one may start
``in_burst_started``                Pulse: the read side started the oldest released burst,
                                    so its place in the release queue is free
=================================== ==========================================================

Register file to a channel: ``enable``, ``own_id[3:0]``, ``qas``, and the
nexus access ``nexus_req``, ``nexus_write``, ``nexus_index[7:0]``,
``nexus_wdata[31:0]`` with the answer ``nexus_ack`` (pulse) and
``nexus_rdata[31:0]``. A channel to the register file: ``connected``,
``bus_reset_active``, ``tags_in_use[8:0]``, and the three error event pulses.
The top gives each channel its internal reset, the quiesce signal and
``scan_en``.

Floorplan
---------

The die is a rectangle 1.4 times as wide as high, and the core starts at 53%
utilization (cells and macros over the core). With about 0.78 mm2 of cells
after scan insertion, hold cells included, the core is
(1.043 + 0.78) / 0.53 = 3.44 mm2, about 2,190 by 1,565 um. The outline is
fixed at RTL freeze from the measured cell area, and the south band absorbs
the difference.

The RTL is frozen at commit 0918983. Its synthesized netlist has 44,082
cells (the sign-off's count) of 752,773 um2, so the core is
(1.043 + 0.753) / 0.53 = 3.39 mm2. The floorplan sets the core to 2,182.08 by
1,553.58 um at (10.08, 11.34), inside a die of 2,202.08 by 1,573.58 um (1.40
to 1) that starts at the origin, so the margin is 10.08 um on the west,
11.34 um on the south, 9.92 um on the east and 8.66 um on the north. Scan, the
clock tree, hold cells and repair bring the cells to 980,048 um2 and the
utilization to 59.7% in the routed layout (run ``signoff_03``). Release 1.2
keeps this outline and floorplan; its RTL fills the core to 53.4% at the
start and 60.5% routed, with 504 spare cells (run ``release_04``). Release
1.3's netlist starts at 51.4% and ends at 58.8% routed (run ``release_05``).

Each channel owns one half of the die. Its six macros stand in a column 20 um
inside the outer edge (west for channel 0, east for channel 1), with a 20 um
halo on the spine side. From south to north:

===== ================ =========================== ========
Order Macro            Pins face                   Rotation
===== ================ =========================== ========
1     Outbound FIFO    South, into the south band  MX
2     Queue table A    North, into channel 1       R0
3     Queue table B    South, into channel 1       MX
4     Queue table C    North, into channel 2       R0
5     Nexus table      South, into channel 2       MX
6     Inbound FIFO     North, into the north band  R0
===== ================ =========================== ========

Macros 1 and 2, 3 and 4, and 5 and 6 stand back to back 10 um apart. Channel 1
is 120 um high and channel 2 is 90 um, and both open onto the spine. The
column is 4 x 118.78 + 2 x 136.97 + 3 x 10 + 120 + 90 = 989 um high. The south
band holds the transceiver port registers nearest the edge, then the framer,
deframer, CRC and credit logic and the bus sequencer. The spine holds the
context caches and queue managers. The north band holds the host ports, with
the register block at its west end beside the ``csr_`` pins. Signals cross
macros only on Metal5.

Power grid
----------

Cells have Metal1 followpins. Metal5 straps (4 um every 20 um) run east to
west over the twelve macros only, where they cross the SRAMs' Metal4 supply
pins. Every row, in the bands, the spine and the macro channels alike, is fed
from TopMetal1 by a via stack at each TopMetal1 strap of its net, 60 um apart.
Metal5 runs parallel to the Metal1 rails, so a strap over the bands would
join no rail, and it would only take tracks from the signals that cross the
macros on Metal5. A 4 um halo on the pin side of each macro keeps the nearest
rail clear of it. TopMetal1 straps run
north to south and are the block's supply pins (``VDD``, ``VSS``). TopMetal2
is left to the chip. Static IR drop is held under 3% on each rail, fed where
the chip's TopMetal2 straps, assumed every 150 um, cross the TopMetal1 straps.

Fill
----

Each database is handed over filled to the kit's density bounds on every layer
up to TopMetal1, so that the chip's fill stops at the block's outline. Fill is
the last layout stage: after routing for the base, and after the ECO round,
which takes the fill out before its edits and has it drawn again, for the ECO
database. Metal1 to Metal5 and TopMetal1 get floating fill shapes in the
database, Activ gets fill squares in the GDS, where no cell or macro stands;
GatPoly reaches its bound from the cells alone, and TopMetal2 is the chip's.
The fill keeps 0.5 um from every other shape of its layer on Metal1 to Metal5,
1.5 um from clock wires and SRAM signal pins, and 3.5 um on TopMetal1. The
sign-off's extraction passes over the fill in the runs of record; a second
timing run of each database by the sign-off counts the fill as grounded metal,
and both must pass (the integration notes, Fill and antennas, give the forms
and figures).

Test
----

Full scan with mux-D flops (``sg13g2_sdfrbpq_1``), swapped in after the
floorplan and stitched by location after global placement. Seven chains run
on ``core_clk`` and one on ``reg_clk``, so no chain mixes clocks, and no chain
ends on a synchronizer's first stage. A simulation shifts a pattern through
every chain on the final netlist.
