Functional fix of release 1.8
=============================

A read IU that a bus reset cuts leaves a cut in the inbound FIFO after its last word, and the
host data port sends zero words for the rest of its burst once it reaches the cut (interface
description, Completion stream). On release 1.7's RTL (commit 6b6e94e) the FIFO control kept one
cut. When the host held the read stream across two such resets, the second cut overwrote the
first. The first burst then ran past its cut into the second IU's words, the second burst found
no cut and took the next task's data, and the read stream stalled with the rest of the second
burst and the whole of the next one still owed. That next task never ended at the host, since a
bridge ends a task only once it has written its read words.

Cause and fix
-------------

``fifo_control`` held the cut in ``in_cut_pointer`` with ``in_cut_valid``. ``in_cut_now`` (an IU
cut while it is received) or ``in_cut_mark`` (an IU cut while it waited for its answer) set it,
and ``in_cut_clear`` from the host data port ended it once the read side reached it. A cut set in
the cycle of a clear also lost the clear.

The cuts now wait in a queue, oldest in entry 0, each pushed by ``in_cut_mark`` or ``in_cut_now``
(both in one cycle, the waiting IU's first) and popped by ``in_cut_clear`` (commit 0e94d88). The
read side compares its pointer with entry 0 alone, as it did with the single cut. An IU gets its
cut only once it is accepted, and its burst reaches the cut before its last word, so the cuts
pending at once are at most those of the burst being read, of the four released bursts behind
it, and of the IU that the task engine accepted while its TRANSFER IN waits for a place among
those four. The queue therefore has six entries (``CUT_DEPTH``). The specification's section on
the data path states the same.

Bench case
----------

``cut_reads_behind_held_stream`` ends the ``errors`` run, on channel 0 and then on channel 1
(commits 1d515bb and d3214a2). Target 3 at offset 32, period 20 and wide, with the read stream
held:

#. A 2000-byte read is accepted, and its IU is cut by a bus reset after 20 words, once its
   TRANSFER IN has come.
#. An 800-byte read of the same target is cut the same way after 10 words.
#. The stream is let go, and a 400-byte read runs whole.

A task record can now ask the host model for a cut burst's exact words: the bytes that the target
sent, then zeros to the burst's end. The model's general check lets any byte of a cut burst be
zero. The case uses the exact form for both cut bursts, expects 04h, 04h and 00h, and fails if
the read stream still owes words 4000 cycles after the third task's COMPLETE. It was written from
the interface description and the fault's input, apart from the fix, and adds about 37 us to
the run (18.5 us on channel 0, 18.9 us on channel 1).

On 6b6e94e the ``errors`` run fails, first with::

   BENCH ERROR at 599045.6 ns: channel 0: read word 20 of tag 0 is 2334d607, expected 00000007
   BENCH ERROR at 599052.9 ns: channel 0: read word 21 of tag 0 is c30a589c, expected 00000000
   BENCH ERROR at 599060.2 ns: channel 0: read word 22 of tag 0 is 6ce2145f, expected 00000000

and, with the error limit raised to 1000, ends with::

   channel 0: the read stream still owes 202 words, 4000 cycles after task 54 (tag 0, target 3,
     lun 0, read, 400 bytes) completed

With 0e94d88 every run of ``tb/runs.txt`` ends with ``BENCH PASS`` in the four-state simulator,
and the sign-off's bench passes 16 of 16 items.

=====================================  ==============================  ==============================
Burst                                  6b6e94e                         0e94d88
=====================================  ==============================  ==============================
First read (2000 bytes, cut at 20)     words 20 to 30 from the second  20 words, then zeros
                                       IU, then zeros
Second read (800 bytes, cut at 10)     the third task's 100 words      10 words, then zeros
Third read (400 bytes)                 never starts, task never ends   whole, 00h
=====================================  ==============================  ==============================

A second case, ``cut_read_answered_after_reset`` (commit 5023cd2), reaches the other push,
``in_cut_mark``, which no case of release 1.7's bench took (the coverage check's branch of
``rtl/fifo_control.sv`` line 229). An IU gets that cut when a bus reset ends it after the task
engine has taken its L_Q but before the answer reaches the deframer. The engine still accepts the
L_Q, since it clears unanswered L_Qs only once it is idle. The case holds the read stream with
one cut burst waiting, holds the completion stream so that four status IUs keep the engine busy,
and lets the completion stream go one cycle before the reset that cuts an 800-byte read after 10
words. Both cut bursts and a later 400-byte read are checked word by word. Line and branch
coverage rise from 97.89 / 97.66% to 97.99 / 97.77%. On release 1.7's FIFO control the case,
run alone, fails with ``channel 0: read word 20 of tag 0 is a944a798, expected 00000098``. It
adds about 20 us to the ``errors`` run and runs on channel 0 alone.

The mutation check of the fixed RTL with the case on channel 0 alone drew a new survivor, bit 5 of
``in_cut_pointer[0]`` inverted in channel 1's comparison (mutant 10). Channel 1's earlier cuts
were checked only by the model's general rule, which lets any byte of a cut burst be zero. With
the case on channel 1 as well, mutant 10 is caught in the ``errors`` run, with ``channel 1: read
word 20 of tag 0 is 081f8d40, expected 00000040`` on a copy of the RTL that flips the bit in
channel 1 alone. Survivors 15, 92 and 109 are the earlier ones (``runs/fixes_01.rst``).

Weaknesses
----------

The bench builds only the default of four contexts, though the fault showed with both settings.
The bus model resets the bus only after every word it sent has its ACK, so a reset that meets a
word in flight is not covered, and the case uses one seed, one set of cut points (20 and 10
words) and one set of pointer offsets in the word (1, 3 and 2). All three tasks get tag 0, so the
messages tell the bursts apart only by their order. The ports cannot tell the two pushes apart. A reset that
came a few cycles later gives the same bursts through ``in_cut_now``, so if the engine answered
sooner, the second case would still pass without reaching ``in_cut_mark``, and only the coverage
check would show it. An IU cut before its first data word is not covered. On channel 1 the first
case runs with the random
stalls and lost arbitrations off, and random traffic still has no exact check of a cut burst. Six
pending cuts, the most the queue holds, rest on the reasoning above and are not reached by a
bench case.
