Functional fixes of release 1.6
===============================

Ten faults were found at the ports of release 1.5's RTL (commit bfbfcc3), at both ``CONTEXTS``
settings and on every seed tried. Each one breaks a rule of the interface description or the
specification. This record gives, for each, what went wrong, the cause, the fix, and the bench
case that shows it. The fixes and the cases were written apart, each case from the documented
rule and the fault's input, and every case is in one of the twelve runs that the sign-off and CI
make. Each case fails on bfbfcc3 and passes on the fixed RTL (commits d20dfce to 9a68027).

Two rules changed with the fixes, and the interface description and the specification now state
them as built: the credit loop keeps room for the largest offset in use when a connection ends
(Flow control in DATA IN), and from a bus reset or protocol error until every task has ended the
channel takes no NEW TASK but still takes an ABORT (Command stream, Errors).

Faults, causes and fixes
------------------------

Reselection parameters late
    A reselecting target's offset, period and width reached the pins one to three cycles after
    its first REQ when the reselection came 8 to 10 cycles after a disconnect with a command
    waiting. The nexus table port did one job at a time, and the reselection's read waited
    behind the LUN 0 read for framing the next command. The reselection's read now takes the
    port in any cycle that no register access or count write needs, waits two cycles at most,
    and its capture row drives the parameters. They reach the pins 6 to 8 cycles after
    ``resel``.

Read bursts released ahead
    With the read stream held, a fifth and sixth TRANSFER IN overwrote the four released
    bursts that the read side keeps, so bursts came out with another burst's alignment and
    length. The queue manager now counts TRANSFER IN bursts not yet started and sends the next
    only while fewer than four wait.

Read L_Q between a write's L_Q and its data IU
    After any data L_Q the deframer expected a read data IU of that length in DATA IN, so a
    read's L_Q and IU sent before the write's data were taken as the write's phantom data IU
    and dropped, and its last word counted an iuCRC error. A refusal of the L_Q before the
    first word of the expected IU now ends that IU, a refused IU that already has words is a
    protocol error, and the iuCRC count takes accepted IUs only.

Write data cut by a bus reset
    A data IU that the framer took in the cycle after the bus reset's flush was framed into the
    ready buffer, and the next command's L_Q and command IU went out behind its words. The
    framer now drains a data IU taken at or after a flush.

ABORT during the clean-up
    No command at all was taken from a bus reset until the clean-up had swept all 256 tags,
    which waits on the completion stream. Only a NEW TASK waits now, and an ABORT is taken
    while the channel ends its tasks.

Second target with a larger offset
    Both DATA IN limits of the credit counter counted the connected target's offset only, so a
    connection could end with the inbound FIFO or the L_Q store nearly full and the next target
    could send a whole offset before its first ACK. The counter now keeps ``X``, the largest
    offset in use, and holds the last ACK of an IU until the FIFO has room for ``X - 5`` words
    and the store for ``(X + 16) / 7`` L_Qs.

A word counted after a core reset
    After a core reset in DATA IN the standing ``req_count`` differed from the reset copy, so a
    word that was never sent was strobed and its parity checked. A word is now counted only
    while the sequencer is connected.

NEW TASK admitted as a bus reset begins
    A command admitted just before the reset was pushed into the selection queue after the
    clean-up had cleared it, completed with 04h, and was still sent with a tag that the host
    may have given again. The clean-up now starts only once the intake holds no NEW TASK, so
    that task completes with 04h and is never sent.

Target at offset 0
    The overrun check was off while the offset was 0, because 0 also meant an offset not loaded
    yet, so a target that sent at offset 0 hung the channel. The check now also runs at offset
    0, once the connection is 31 cycles old.

ABORT of the framed head task
    Once the head task was framed, the task engine waited for the selection without looking at
    the abort queue, and the command went out. A matching ABORT now withdraws the framed
    command and flushes its words, and the task completes with 08h at its turn.

Bench cases
-----------

======================================= ================ =================================================
Case (task)                             Run              On bfbfcc3
======================================= ================ =================================================
``settings_at_quick_reselection``       ``ordering``     xfer_period 00 xfer_wide 0 at the first REQ of
                                                         target 5, expected 16 and 1 loaded before it
``read_bursts_behind_held_stream``      ``lq_burst``     read word 0 of tag 2 is 576f907c, expected
                                                         7c000000
``reads_before_write_data``             ``lq_burst``     message 4010000400000000 for task 355, expected
                                                         type 3; iuCRC error count 1 after 14 read IUs
``write_cut_after_lq``                  ``findings``     command IU to target 3 names no waiting task
``abort_after_bus_reset``               ``contexts``     an ABORT was not taken within 100 cycles in the
                                                         clean-up of a bus reset
``full_fifo_second_target``             ``flow``         read data lost after target 2 at offset 16 left
                                                         230 words in the inbound FIFO
``full_store_second_target``            ``lq_errors``    bus reset after target 4 at offset 255 sent 36
                                                         status IUs behind 120 of target 2
``core_reset_in_data_in``               ``resets``       CH0_PAR_ERR reads 1 after a core reset that
                                                         found the target in DATA IN
``new_tasks_in_bus_reset``              ``tags``         task 263 sent to target 12 after it had ended
``overrun_at_offset_zero``              ``errors``       no protocol error and no bus reset 300 cycles
                                                         after target 3 sent 4 words at offset 0
``abort_at_selection_head``             ``errors``       the command of task 16 went out after an ABORT
                                                         of a task that waits for a busy bus
======================================= ================ =================================================

The unaligned traffic (review findings R2 and R10) is back in the sign-off's runs, at the end of
the ``resets`` run, in two rounds.

Checks of the fixed RTL
-----------------------

``signoff run signoff/scsi_engine.toml --only lock,design,bench,coverage,mutants`` on commit
c42b5de (all fixes and cases):

=========================== ======================== ========================
Figure                      Release 1.5 (bfbfcc3)    Fixed
=========================== ======================== ========================
Bench runs                  12 pass                  12 pass
Stream rate, credit loop    1000, 4 cycles           1000, 4 cycles
Line / branch coverage      97.70 / 96.96%           97.84 / 97.65%
Mutants caught, all         29 of 30                 29 of 30
Mutants caught, control     17 of 20                 17 of 20
Bench time, twelve runs     7.1 s                    8.2 s
Cells after synthesis       34,575                   35,530
=========================== ======================== ========================

The mutant draw moved with the changed lines. On commit 6b3bb09 seven mutants survived (26 and
17 caught), four of them in the changed logic. Three got cases of their own, which catch them:

======================================= ================ =================================================
Case (task)                             Run              Mutant that it catches
======================================= ================ =================================================
``admission_in_bus_reset``              ``tags``         the intake's hold on a NEW TASK in admission,
                                                         stuck at 0 (channel 1)
``full_fifo_behind_command``            ``flow``         the end of a command phase into the credit
                                                         counter, stuck at 0 (channel 1)
``too_long_read_keeps_burst_limit``     ``findings``     a constant of the TRANSFER IN count after a
                                                         data L_Q longer than its task (channel 0)
======================================= ================ =================================================

The fourth, the idle task engine's branch for a pending bus reset stuck at 0 (channel 1), has no
case at the ports: the reply that it changes is raised only in the cycle of ``events_clear``, and
the data path drops every reply that comes with a clear. The other three survivors are older:
the clock enable of channel 0 inverted, and the lost resets of two deframer flags.

Weaknesses left
---------------

- A target that stays in DATA IN after a write's L_Q must wait until the engine has answered
  that L_Q before it sends more words, and an earlier word is a protocol error. The deframer
  cannot tell a write's L_Q from a read's sooner.
- With a target of offset 255 in use, every connection ends with at most 6 words in the inbound
  FIFO, so while the host holds the read stream connections end only as the host drains it.
- An ABORT taken within four cycles before the engine raises ``arb_start`` for the framed task
  does not stop the command, which is then sent and aborted with ABORT TASK. With another ABORT
  queued ahead of it the window can be a few cycles longer.
- In the worst case (a count write, then a register access) the reselection's parameters reach
  the pins in the cycle of the first REQ, with no margin.
- The clean-up after a bus reset waits for the host to finish the beats, and take the ACCEPTED,
  of a NEW TASK whose admission had begun.
- A sweep of a bus reset across a NEW TASK whose beats come 6 cycles apart, from 0 to 60
  cycles, reported "DATA OUT word acknowledged with none asked" where the reset landed in a
  command phase. Traced at the ports, the engine keeps every rule there (each flagged ACK came
  while connected, in the third cycle after its REQ, and never passed ``req_count``). The bus
  model ends its command phase in the cycle in which a test asks for a reset, while still
  connected, and so takes a legal ACK of that cycle as a word that nobody asked for. The sweep
  is not in the bench, and the model is not changed in this release. In the same model a reset
  that cuts a connection before its first ACK would end the model's reset allowance at once, so
  a REQ still waiting for its ACK would be reported as an ACK on a free bus. No run reaches it.
- Two messages of the bench's checks (a crossed register access in ``reg_sweep`` and a port
  rule in ``channel_port_checker.sv``) build their text from a concatenated format string, which
  the simulator prints as a number. Neither has fired.
