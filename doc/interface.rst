Interface of scsi_engine
========================

The engine has two identical SCSI channels and one shared register port. Each
channel talks to its transceiver block on the south edge and to the host bridge
on the north edge. Everything a channel does on its ports is described here, so
that a testbench can drive and check the block from this page alone. ``N`` in a
port name is the channel number, 0 or 1.

All ports except ``csr_*`` and ``reg_rst_n`` are synchronous to the rising edge
of ``core_clk``. The ``csr_*`` ports are synchronous to ``reg_clk``. Outputs
come straight from registers. A multi-bit value is unsigned, most significant
bit first, unless a field says otherwise.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ====================================================
Port             Dir   Width Function
================ ===== ===== ====================================================
``core_clk``     in    1     Engine clock, 7.3 ns (7.0 ns in the next stepping)
``core_rst_n``   in    1     Engine reset, asserted low, asynchronous
``reg_clk``      in    1     Register port clock, 20 ns, asynchronous to core_clk
``reg_rst_n``    in    1     Register port reset, asserted low, asynchronous
``scan_en``      in    1     Scan shift enable, 0 in functional operation
``test_mode``    in    1     Test mode, 0 in functional operation
``scan_in``      in    8     Scan chain inputs
``scan_out``     out   8     Scan chain outputs, 0 in functional operation
================ ===== ===== ====================================================

Transceiver, per channel (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ===== ===============================================
Port                     Dir   Width Function
======================== ===== ===== ===============================================
``xcvrN_rx_data``        in    32    Word received from the bus (DATA IN)
``xcvrN_rx_parity``      in    4     Odd parity of each byte of ``rx_data``
``xcvrN_req_count``      in    8     Running count of REQ words from the target
``xcvrN_phase``          in    3     Bus phase lines {MSG, C/D, I/O} while connected
``xcvrN_bus_free``       in    1     Bus is free (level)
``xcvrN_bus_reset_in``   in    1     SCSI RST is asserted on the bus (level)
``xcvrN_arb_won``        in    1     Arbitration won (one-cycle pulse)
``xcvrN_arb_lost``       in    1     Arbitration lost (one-cycle pulse)
``xcvrN_sel_done``       in    1     Selected target answered, bus connected (pulse)
``xcvrN_sel_timeout``    in    1     Selection timed out, bus free again (pulse)
``xcvrN_resel``          in    1     A target reselected the engine (pulse)
``xcvrN_resel_id``       in    4     ID of the reselecting target, with ``resel``
``xcvrN_tx_data``        out   32    Word sent to the bus (DATA OUT)
``xcvrN_tx_parity``      out   4     Odd parity of each byte of ``tx_data``
``xcvrN_ack_count``      out   8     Running count of ACK words from the engine
``xcvrN_arb_start``      out   1     Start arbitration (one-cycle pulse)
``xcvrN_qas``            out   1     Arbitrate with QAS (level, from the register)
``xcvrN_own_id``         out   4     Own SCSI ID (level, from the register)
``xcvrN_sel_start``      out   1     Select the target ``sel_id`` (one-cycle pulse)
``xcvrN_sel_id``         out   4     Target to select, valid with ``sel_start``
``xcvrN_xfer_period``    out   8     Negotiated period factor of the connected target
``xcvrN_xfer_wide``      out   1     Connected target uses the wide bus
``xcvrN_bus_reset_out``  out   1     Request a SCSI bus reset (level)
======================== ===== ===== ===============================================

Host bridge, per channel (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four valid/ready streams. A beat moves in a cycle in which both valid and
ready are 1. A source never drops valid or changes data while valid is 1 and
ready is 0.

===================== ===== ===== =================================================
Port                  Dir   Width Function
===================== ===== ===== =================================================
``hostN_cmd_data``    in    64    Command stream from the host
``hostN_cmd_valid``   in    1
``hostN_cmd_ready``   out   1
``hostN_cpl_data``    out   64    Completion stream to the host
``hostN_cpl_valid``   out   1
``hostN_cpl_ready``   in    1
``hostN_wr_data``     in    32    Write data from host memory, for DATA OUT
``hostN_wr_valid``    in    1
``hostN_wr_ready``    out   1
``hostN_rd_data``     out   32    Read data to host memory, from DATA IN
``hostN_rd_valid``    out   1
``hostN_rd_ready``    in    1
===================== ===== ===== =================================================

Register port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ======================================================
Port            Dir   Width Function
=============== ===== ===== ======================================================
``csr_req``     in    1     Access request, four-phase
``csr_write``   in    1     1 for a write, 0 for a read, stable while ``csr_req``
``csr_addr``    in    12    Byte address, bits [1:0] ignored, stable while ``csr_req``
``csr_wdata``   in    32    Write data, stable while ``csr_req``
``csr_rdata``   out   32    Read data, valid while ``csr_ack`` is 1
``csr_ack``     out   1     Access done
=============== ===== ===== ======================================================

An access is a four-phase handshake. The host raises ``csr_req`` with
``csr_write``, ``csr_addr`` and ``csr_wdata`` set, and holds them until
``csr_ack`` rises. It then drops ``csr_req``, and the engine drops ``csr_ack``.
A new request may start only once ``csr_ack`` is 0. An access takes about
three ``reg_clk`` and three ``core_clk`` cycles each way, plus up to
eight ``core_clk`` cycles for a nexus table entry. An access to a nexus table
entry that is pending across a core reset, or starts just after it, waits
until the engine has cleared the outstanding counts (about 520 ``core_clk``
cycles), and is acknowledged 3.3 to 3.9 us after ``core_rst_n`` rises.

Transceiver protocol
--------------------

The transceiver block does the electrical bus protocol (arbitration timing,
selection, DT clocking, deskew). The engine sees the bus as connection events,
the phase lines and two running word counts.

Connection
~~~~~~~~~~

The engine starts a connection with an ``arb_start`` pulse. The transceiver
answers with exactly one ``arb_won`` or ``arb_lost`` pulse, or with a
``resel`` pulse if a target reselects first, which counts as lost. After
``arb_won`` the engine gives a ``sel_start`` pulse with ``sel_id``, and the
transceiver answers with one ``sel_done`` or ``sel_timeout`` pulse. A
reselection is a ``resel`` pulse with ``resel_id``. The bus is then connected
until ``bus_free`` rises. ``bus_free`` is 0 from ``arb_won`` and from
``resel`` until the connection ends. ``xcvrN_qas`` is the channel's QAS bit and
only tells the transceiver how to arbitrate.

The engine arbitrates only while it sees ``bus_free`` at 1 and
``bus_reset_in`` at 0, and waits at least 4 cycles after a ``sel_timeout`` or
``arb_lost`` before it arbitrates again. Because the engine sees its inputs two
cycles late, an ``arb_start`` can come in the two cycles after ``bus_free``
falls, ``bus_reset_in`` rises or ``resel`` pulses. The transceiver answers it
with ``arb_lost``, but one that follows such a ``resel``, or meets a bus reset,
may go unanswered. The engine takes that ``resel`` as the answer (the
arbitration counts as lost), and at a bus reset it drops the arbitration and
ignores a late answer.

``bus_free`` stays 1 for at least 4 cycles before a ``resel``, or before
another initiator takes the bus. ``bus_reset_in`` stays 1 for at least 4
cycles. An arbitration or selection under way when it rises ends with it and
gets no answer.

The bus needs far longer than 8 cycles to settle into its first phase, so the
first advance of ``req_count`` in a connection comes no sooner than 8 cycles
after ``sel_done`` or ``resel``. The engine uses that time to load the
target's offset, period and width.

Word counts and phases
~~~~~~~~~~~~~~~~~~~~~~

While connected the target drives the phase lines. The engine uses two phases:

============ ============= =====================================================
Phase        ``phase``     Words
============ ============= =====================================================
DATA OUT     3'b000        Engine to target, one word per ACK
DATA IN      3'b001        Target to engine, one word per REQ
============ ============= =====================================================

Any other value while connected is a protocol error (see Errors).

``req_count`` and ``ack_count`` are 8-bit running counts that wrap. Both are 0
while the bus is free, and each advances by at most 1 per cycle. The
transceiver clears ``req_count`` when the bus goes free, and the engine clears
``ack_count`` in the cycle after it sees ``bus_free``.

In DATA IN, the cycle in which ``req_count`` advances carries one word on
``rx_data`` and ``rx_parity``. In DATA OUT, an advance of ``req_count`` asks for
one word, and the cycle in which ``ack_count`` advances carries that word on
``tx_data`` and ``tx_parity``. In DATA IN an advance of ``ack_count`` tells the
target that one more received word has been accepted. The first REQ of a phase
comes at least one cycle after the phase lines change.

The target keeps ``req_count - ack_count`` (modulo 256) at or below the
negotiated offset of the target, and changes the phase only when
``req_count`` equals ``ack_count``. The engine never lets ``ack_count`` pass
``req_count``.

The engine answers a REQ with its ACK at the pin within 4 cycles, counting the
cycle in which ``req_count`` changes at the pin as cycle 1, provided the data
that the ACK needs is there. In DATA OUT, that is a framed word in the ready
buffer. In DATA IN, it is room in the inbound FIFO (see Flow control). In
either phase, the ACK after which the target may end its phase also needs
room for the next connection (see Flow control).

Parity on both directions is odd for each byte: ``parity[i]`` makes
``data[8*i+7:8*i]`` together with it hold an odd number of ones.

Flow control in DATA IN
~~~~~~~~~~~~~~~~~~~~~~~

Each word received in DATA IN needs one place in the inbound FIFO (256 words)
or in the pipeline before it. The engine acknowledges a received word only
while the free space of the FIFO, less the words between the port and the
FIFO, exceeds the words that the target may still send without another ACK,
which is the offset less ``req_count - ack_count``. So a target that sends to
its full offset always finds room, even while the host stalls the read
stream. The four-cycle loop needs the FIFO to hold the offset plus the words
in the pipeline, so offsets above about 250 words lengthen the loop, though
no word is lost.

The target that connects next may also send its whole offset before its first
ACK, so a connection ends only with room for it. The ACK of the last word of
an IU, given while no other REQ is outstanding, lets the target change phase
or go bus free, and the engine gives it only while the FIFO, counting every
word received, has room for ``X - 5`` more words. ``X`` is the largest offset
in use, which is the largest offset that a target has had at a connection
since the last bus reset, or that the host has written into a LUN 0 entry
since then. Every connection starts with an L_Q of 5 words, which the FIFO
does not keep. A write's L_Q counts as no IU here, because the target goes on
to the write's data IU in DATA OUT, and the last ACK of that IU waits instead.
At ``X`` = 255 a connection thus ends with at most 6 words in the FIFO, so
while the host holds the read stream the engine holds the last ACK of a
connection until the host has taken enough words. For example, with targets of
offset 16 and 250 in use, a target of offset 16 that has sent 230 data words
while the host holds the read stream gets its last ACK only once the FIFO
holds no more than 11 words.

L_Qs that arrive while the engine is still working on an earlier one are kept,
each with its status IU, until the engine takes them in order. The engine has
room for 135 of them, far more than the 38 that a target can complete on a
whole offset of 255 words (an L_Q and the IU after it take at least 7 words).
So every offset from 1 to 255 works with any mix of IU lengths while the host
holds any of its streams, and no word or L_Q is lost. The engine holds an ACK
back when the L_Qs that the target could still send without another ACK might
not fit into the free room. It also holds the last ACK of a connection while
the room left for the next target would be less than ``(X + 16) / 7`` L_Qs,
rounded up (39 at ``X`` = 255), except while a write's burst holds the
outbound FIFO and only 8 L_Qs can wait in any case. That happens only after
about 100 short IUs have arrived while the host held the completion stream,
and the target then goes on as the host takes messages.

Between a write's L_Q and its data IU the target may send other L_Qs, each
with its IU, in DATA IN. It may change to DATA OUT right after the write's L_Q
and come back before its first REQ, or stay in DATA IN. Since the engine
cannot tell a write's L_Q from a read's, it takes the words after a data L_Q
as that L_Q's data IU until it has answered the L_Q. So a target that stays in
DATA IN must wait for that answer, which the engine has given by the time the
write's TRANSFER OUT appears on the completion stream. A word that comes
earlier is a protocol error.

The engine keeps some waiting L_Qs in its outbound FIFO, so it opens the
write's burst only after every L_Q before it has been taken, and if the target
sent more than the engine can take meanwhile, that is a protocol error. While
the host still supplies the rest of a TRANSFER OUT burst that a bus reset
cut, or while a write's burst waits for its DATA OUT phase, the engine has
room for only 8 waiting L_Qs. Up to 8 L_Qs after the write's TRANSFER OUT
therefore always fit, and more fit only as the engine takes them. An L_Q that
finds no room is a protocol error, which the engine counts once, when it next
takes an L_Q.

Information units
-----------------

Byte ``k`` of an information unit (IU) is carried in word ``k / 4`` at bits
``[8*(k%4)+7 : 8*(k%4)]``. Every IU ends with one word of iuCRC. Bytes that
the IU carries past its length, up to the word boundary, are pad bytes of
value 0, and come before the CRC word.

iuCRC
~~~~~

The iuCRC is CRC-32 with the generator polynomial 04C11DB7h, the register
preset to FFFFFFFFh, and the result complemented. It covers every byte of the
IU before the CRC word, pad bytes included, in byte order, each byte least
significant bit first. The result's bit 0 is the first bit sent of the CRC
(the reflected CRC of IEEE 802.3, as computed byte by byte with the table of
EDB88320h). The CRC word carries the 32-bit result ``r`` in byte order
``r[7:0]``, ``r[15:8]``, ``r[23:16]``, ``r[31:24]``, so the word equals ``r``.
Example: the IU of the four bytes 31h 32h 33h 34h ("1234") has the iuCRC
9BE3E0A3h.

IU formats
~~~~~~~~~~

L_Q IU, 16 bytes and CRC (5 words), sent by either side ahead of each other IU:

========= ==================================================================
Bytes     Content
========= ==================================================================
0         Type: 01h command, 02h data, 03h status
1         Reserved, 0
2         Reserved, 0
3         Tag
4         Reserved, 0
5         LUN (0 to 15)
6 to 12   Reserved, 0
13 to 15  Length in bytes of the IU that follows, without pad and CRC,
          most significant byte first
========= ==================================================================

Command IU, 24 bytes and CRC (7 words), sent by the engine after its L_Q:

========= ==================================================================
Bytes     Content
========= ==================================================================
0, 1      Reserved, 0
2         Task attribute: 0 simple, 1 head of queue, 2 ordered
3         Task management: 0 none, 01h ABORT TASK
4 to 7    Expected data length in bytes, most significant byte first
8 to 23   CDB, 16 bytes
========= ==================================================================

Data IU: the length in bytes given by its L_Q (1 to 65,535), pad and CRC.

Status IU, 8 bytes and CRC (3 words), sent by the target:

========= ==================================================================
Bytes     Content
========= ==================================================================
0 to 2    Reserved, 0
3         SCSI status (00h GOOD, 02h CHECK CONDITION, 08h BUSY, ...)
4 to 7    Reserved, 0
========= ==================================================================

Task on the bus
~~~~~~~~~~~~~~~

1. The engine arbitrates, selects the target and is connected. The target
   enters DATA OUT and asks for 12 words. The engine sends the L_Q IU (type
   command, length 24) and the command IU. The words are framed before the
   target asks for them, and a failed arbitration or selection discards them.
2. For each piece of data the target, connected or after a reselection, enters
   DATA IN and sends an L_Q IU of type data naming the tag and length ``n``.
   For a read task the data IU follows in the same DATA IN phase. For a write
   task the target then changes to DATA OUT and asks for ``ceil(n/4) + 1``
   words, which the engine sends as the data IU. Before that it may send up
   to 8 other L_Qs, each with its IU, in DATA IN (see Flow control in DATA IN).
3. At the end the target sends in DATA IN an L_Q IU of type status and the
   status IU.
4. After any whole IU the target may go bus free (a disconnect) or send the
   next L_Q IU, for the same or another tag. The engine never ends a
   connection.

A data IU moves bytes from or to the task's current host pointer, which then
advances by ``n``, and the remaining length falls by ``n``. A task may take
any number of data IUs, in any sizes, with disconnects between them.

ABORT TASK
~~~~~~~~~~

The host aborts a task with the ABORT command. The engine then selects the
task's target and sends an L_Q IU of type command with the task's tag and a
command IU whose task management byte is 01h and whose other bytes are 0.
The target drops the task and answers, then or after a reselection, with an L_Q of type status for that tag and a status IU. The
engine completes the task with code ABORTED.

When the abort meets other traffic of the same tag, the order on the bus
decides. An IU of the tag that the target starts before the abort's selection
is won is carried out as usual, and its data moves. If the task's own status
IU arrives before the abort is sent, the abort is dropped and the task
completes with its own status. An abort of a tag that is not in use is
ignored. A second abort of the same tag is ignored. An abort of a task whose
command has not been sent yet sends nothing, and the task completes with code
08h when it would have been selected. This holds while the command waits for
the bus as well, unless the engine raises ``arb_start`` for it within four
cycles after it takes the ABORT's first beat. The command is then on its way
and is sent, and the task is aborted with ABORT TASK. If the abort's own
selection times out, the target may still hold the task, so the engine treats
it as a protocol error and resets the bus.

An ABORT acts on whichever task holds the tag when the engine takes the
command. A host that must not abort a later task on a reused tag sends an
ABORT only after it has taken the ACCEPTED message of every NEW TASK sent
before it, and only before it has taken the tag's COMPLETE.

Host streams
------------

Command stream
~~~~~~~~~~~~~~

A command is four 64-bit beats. The engine takes the first beat only when it
can accept the whole command, and the other three beats follow at the host's
pace.

===== =========== =============================================================
Beat  Bits        Field
===== =========== =============================================================
0     [63:60]     Opcode: 1 NEW TASK, 2 ABORT
0     [59:56]     Target ID
0     [55:52]     LUN
0     [51:50]     Task attribute
0     [49]        Direction: 1 read (DATA IN), 0 write (DATA OUT)
0     [47:40]     Tag, ABORT only
0     [31:0]      Host pointer, byte address of the buffer
1     [19:0]      Data length in bytes (0 to 1,048,575)
2     [63:0]      CDB bytes 0 to 7, byte 0 in bits [7:0]
3     [63:0]      CDB bytes 8 to 15, byte 8 in bits [7:0]
===== =========== =============================================================

Bits not listed are reserved and ignored. A NEW TASK is accepted when a tag is
free, the LUN's queue depth is not reached, the channel's selection queue
(16 tasks) has room, its ACCEPTED message can go out on the completion stream,
and the channel is not ending its tasks after a protocol error or bus reset
(see Errors). The engine thus takes at most two NEW TASKs while the host holds
the completion stream. Until then ``cmd_ready`` stays 0 for this command and
every command behind it. A command with another opcode is taken and dropped
without a message. An ABORT is accepted when the channel's abort queue (4
entries) has room, also while the channel ends its tasks.

Completion stream
~~~~~~~~~~~~~~~~~

===== ========== =============================================================
Type  Bits       Message
===== ========== =============================================================
1     [63:60]=1  ACCEPTED: [59:52] tag, [51:48] target, [47:44] LUN,
                 [31:0] host pointer of the command
2     [63:60]=2  TRANSFER OUT: [59:52] tag, [51:32] length ``n`` in bytes,
                 [31:0] current host pointer ``p``
3     [63:60]=3  TRANSFER IN: same fields as TRANSFER OUT
4     [63:60]=4  COMPLETE: [59:52] tag, [51:32] residual length,
                 [31:24] SCSI status, [23:16] completion code
===== ========== =============================================================

Completion codes (bits may be combined): 00h done, 01h iuCRC error seen,
02h parity error seen, 04h ended by a bus reset, 08h aborted, 10h selection
timed out. A task ended by a bus reset gets 04h alone. For codes 04h, 08h and
10h the SCSI status is 0.

A TRANSFER message stands for ``w = (p % 4 + n + 3) / 4`` words on a data
stream, aligned to host words: its first word holds host addresses
``p & ~3`` to ``(p & ~3) + 3``, and so on.

* TRANSFER OUT: the engine then takes exactly ``w`` words from the write
  stream. Host bytes outside ``p`` to ``p + n - 1`` are ignored. The bridge
  supplies the bursts in the order of the TRANSFER OUT messages. The engine
  sends the next TRANSFER OUT only when it has taken all words of the last.
* TRANSFER IN: the engine then sends exactly ``w`` words on the read stream.
  Bytes outside ``p`` to ``p + n - 1`` are 0, and the bridge must not write
  them. Bursts follow the order of the TRANSFER IN messages. The engine sends
  a TRANSFER IN only while fewer than four earlier TRANSFER IN bursts wait to
  start on the read stream, and a burst starts once the burst before it has
  been read out of the inbound FIFO. So a host that holds the read stream sees
  the TRANSFER IN messages stop after a few until it takes read words.

For each tag the order on the completion stream is ACCEPTED, any number of
TRANSFER messages, and COMPLETE last. After COMPLETE the tag may be given to a
new command. A TRANSFER IN is sent before any word of its burst. If an IU ends
early (bus reset), the engine still sends the rest of a TRANSFER IN burst as
zero words, and takes and discards the rest of a TRANSFER OUT burst. The
host still supplies the rest of a TRANSFER OUT burst that a bus reset cut, and
the engine selects no target until it has taken it. The residual length in
COMPLETE is always the task's length less the sum of ``n`` over its TRANSFER
messages.

COMPLETE can come before the last words of the task's TRANSFER IN bursts have
gone out on the read stream, so a bridge ends a task only once it has written
those words too.

Tags
~~~~

The engine allocates tags, one free tag per accepted command, from 256 per
channel. Any free tag may be given, so a testbench must take the tag from the
ACCEPTED message. A tag is free again after its COMPLETE. A tag is unique per
channel, not per target.

Register map
------------

Addresses are byte addresses. Reads of reserved bits and of unused addresses
return 0, and writes to them are ignored. Reads have no side effects. Every
register, and the nexus table, keeps its content across a reset of
``reg_clk``'s domain alone. A reset of ``core_clk``'s domain sets the registers
to their reset values and clears the nexus table's outstanding counts only.

========== ============== ====== =========================================================
Address    Name           Access Content (reset value)
========== ============== ====== =========================================================
000h       ID             RO     53504501h
004h       ENABLE         RW     [0] channel 0 enable, [1] channel 1 enable (0)
100h       CH0_CONTROL    RW     [3:0] own ID (7), [4] QAS enable (0)
104h       CH0_STATUS     RO     [0] connected, [1] bus reset active,
                                 [16:8] tags in use
108h       CH0_CRC_ERR    RO     iuCRC errors, saturating at FFFFh (0)
10Ch       CH0_PAR_ERR    RO     Parity errors, saturating at FFFFh (0)
110h       CH0_PROT_ERR   RO     Protocol errors, saturating at FFFFh (0)
114h       CH0_ERR_CLEAR  WO     Write any value to return the three error counts to 0,
                                 reads 0
200h-214h  CH1 registers         Same as 100h-114h for channel 1
400h-7FCh  CH0_NEXUS      RW     Nexus table of channel 0, entry ``i`` at 400h + 4i
800h-BFCh  CH1_NEXUS      RW     Nexus table of channel 1, entry ``i`` at 800h + 4i
========== ============== ====== =========================================================

In CHn_STATUS, bit 0 (connected) is 1 from ``sel_done`` or ``resel`` until
``bus_free`` rises, and bit 1 (bus reset active) from the rise of
``bus_reset_out`` or ``bus_reset_in`` until ``bus_reset_in`` falls. Both follow
the pins a few cycles late.

A disabled channel accepts no command (``cmd_ready`` is 0), starts no
arbitration and ignores reselections. Every valid, ready and pulse output,
``ack_count``, ``xfer_period``, ``xfer_wide`` and ``bus_reset_out`` rest at 0,
and ``own_id`` and ``qas`` show the register. The data outputs (``tx_data``,
``tx_parity``, ``sel_id``, ``cpl_data`` and ``rd_data``) keep their last
values, because the channel's clock is gated, and no valid qualifies them
meanwhile. Clearing an enable bit while tasks are outstanding is not
supported.

The time from the write that sets an enable bit to the channel's first action,
the rise of ``bus_reset_out``, is not specified. The write reaches ``core_clk``
through a synchronizer, so at the ports this time depends on the phase of the
two clocks. Neither the host nor the bridge needs it, because the channel takes
commands only once its bus reset has ended, and ``cmd_ready`` shows when that
is.

Nexus table
~~~~~~~~~~~

Entry ``i = {target[3:0], lun[3:0]}`` (target times 16 plus LUN):

======== ================================================================
Bits     Content
======== ================================================================
[31:24]  Negotiated offset in words (used in LUN 0's entry of the target;
         0 stops the engine from acknowledging anything, and any REQ of
         that target is an overrun)
[23:16]  Period factor (LUN 0's entry)
[15]     Wide (LUN 0's entry)
[13:8]   Queue depth of this LUN, 1 to 63; 0 allows no task
[5:0]    Tasks outstanding on this LUN, read only, kept by the engine
======== ================================================================

Bits [14] and [7:6] are reserved. The host sets the entries before it enables
the channel. The table's content is random after power-up, so the host must
write every entry that it will use, and writing an entry also writes 0 to its
outstanding count.

A register access to the table and the engine's own use of it meet at one
port. Both are read-modify-write steps on one entry and are done one at a
time in the order they reach the table. A register write sets bits [31:8]
and clears [5:0]. The engine's update at a new task and at a completion
changes only bits [5:0]. A new offset, period or width takes effect at the
next connection to that target. Writing an entry of a LUN with tasks
outstanding is not supported, since it loses the count.

Two channels use the one register port one access at a time, so their order
is the order of the accesses.

Errors
------

========================================= ======================================
Event                                     Engine action
========================================= ======================================
iuCRC error in a received data IU         Data still moves, COMPLETE gets 01h,
                                          CRC error count +1
iuCRC error in a received L_Q or status   Protocol error
Parity error in a received data word      Data still moves, COMPLETE gets 02h,
                                          parity error count +1
Parity error in a received L_Q or status  Protocol error, parity error count +1
IU
``req_count - ack_count`` above offset    Protocol error
L_Q with no room left to keep it          Protocol error
More L_Qs after a write's L_Q than the    Protocol error
engine can take before the write's data
A word in DATA IN after a write's L_Q     Protocol error
before the engine has answered the L_Q
Phase other than DATA IN or DATA OUT      Protocol error
L_Q type unknown, tag not in use, tag of  Protocol error
another target, or data length above the
task's remaining length
``sel_timeout`` of a command              Task completes with code 10h
``sel_timeout`` of an ABORT TASK          Protocol error
``bus_reset_in``                          Every task of the channel completes
                                          with code 04h
========================================= ======================================

An IU cut by a bus reset counts no iuCRC error. An overrun at offset 0 is
raised no sooner than 33 cycles after ``sel_done`` or ``resel``, because until
then the engine may still be loading the offset.

On a protocol error the engine adds one to the protocol error count and holds
``bus_reset_out`` at 1 until it sees ``bus_reset_in``. Every task of the
channel then completes with code 04h and its tag is freed. The target's parity
and CRC errors in DATA OUT are the target's to report.

From a protocol error or a bus reset until every task has completed with 04h,
the channel takes no NEW TASK. ABORT commands and commands of other opcodes
are still taken. A NEW TASK whose admission had begun when the reset came
(its first beat may be taken after the reset) still gets its ACCEPTED, and
then completes with 04h like the other tasks without being sent. Ending the
tasks takes about three cycles for each of the 256 tags, and longer while the
host holds the completion stream.

Resets
------

Both resets are asserted low and may change at any time. Each must be held
low for at least 200 ns (ten ``reg_clk`` periods) while both clocks run.
Both clocks run whenever either reset is released.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

The register port drops ``csr_ack`` and forgets any access in progress. An
access that has already reached the core side is completed there as it was
issued, or not at all, and is not acknowledged on the port. The address,
data and write flag held for the core side are not reset, so a write can never
reach a core register with other values. The host repeats an access that was
not acknowledged. The core's registers, tasks and traffic carry on. The first
access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises;
``csr_ack`` is 0 from then until that access is done.

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

Within three ``core_clk`` cycles of ``core_rst_n`` falling, every host and
transceiver port stops accepting and giving transfers: every ``ready`` and
``valid`` is 0, ``ack_count`` stops, and ``arb_start`` and ``sel_start`` stay
0. The register side then holds back any acknowledge, so an access that was
in progress stays pending and is carried out after the reset ends. Once the
register side has done that, the engine's own reset is asserted. It clears
every task, tag, context, FIFO and register, but not the nexus table. After
the reset each channel clears the outstanding count of all 256 nexus entries,
which takes about 520 ``core_clk`` cycles, before it takes a command. A core
reset drops a command whose beats were partly taken, and after it the host
starts again with beat 0.

When ``core_rst_n`` rises, the engine comes out of reset within three
``core_clk`` cycles and then, on each enabled channel, asserts
``bus_reset_out`` until it sees ``bus_reset_in``, so that no target keeps a
task from before the reset. It accepts no command and answers no reselection
before that bus reset has ended. A channel that is enabled later does the same
before its first command. The host may send the first command from the first
cycle after ``core_rst_n`` rises; it is taken once the bus reset has ended.
A register access pending across the reset is completed about six
``reg_clk`` cycles after ``core_rst_n`` rises. An access to the nexus table,
pending across the reset or started just after it, waits until the counts
have been cleared, and is acknowledged 3.3 to 3.9 us after ``core_rst_n``
rises.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both domains reset as above. After both rise, the first register access and the
first command may start in the first cycle of their own clock.

Test mode
---------

With ``test_mode`` at 1, both reset synchronizers are bypassed and the
internal resets follow the pins. With ``scan_en`` at 1 the eight chains shift:
chains 0 to 6 on ``core_clk``, chain 7 on ``reg_clk``. In functional operation
both are 0.
