Functional fix of release 1.7
=============================

An ABORT of a task that waits in the selection queue behind a busy bus must send nothing, and
the task must end with 08h when it would have been selected (interface description, ABORT
TASK). On release 1.6's RTL (commit d3aa372) this held only while the task's place in the
16-place ring was at or above the head. For a task placed past the wrap, below the head, the
engine selected the task's target once the bus was free and sent ABORT TASK for a tag that the
target never had. With a target that does not answer selections, that selection timed out, the
engine reset the bus as for a protocol error, and every task of the channel ended with 04h.

Cause and fix
-------------

The task engine asks whether the aborted tag still waits in the selection queue by comparing
each place's distance from the head with the queue's count. The distance was written as
``5'(4'(i) - select_head)``, and the size cast made the subtraction run at 5 bits, so a place
below the head came out at 17 or more and was never found. The tag was then taken for a
command already sent. The distance is now taken modulo 16, ``5'(4'(4'(i) - select_head))``
(commit 94fe3af). The other rings of the RTL (the FIFOs, the credit counter and the L_Q queue)
subtract their pointers at the pointers' own width, and none compares a distance this way.

Bench case
----------

``aborts_past_queue_wrap`` ends the ``errors`` run and runs twice on channel 0. Single short
tasks first bring the head to a chosen place, and another initiator then holds the bus while
twelve NEW TASKs are accepted, so that the twelfth lands below the head:

* Head at 5, eleven tasks of target 1 and a twelfth of target 3 at place 0. The fifth, eighth,
  tenth and twelfth are aborted.
* Head at 7, eleven tasks of target 1 and a twelfth of target 9 at place 2. Target 9 does not
  answer selections. The twelfth is aborted.

No command and no ABORT TASK may go out for an aborted task, each must end with 08h, status 0
and its whole length as residual, the other tasks run as usual, and no bus reset may follow. The
case also checks that the twelfth task sits below the head and that the head moves exactly 12
places. The case was written from the interface description and the fault's input, apart from
the fix. It adds about 31 us of simulated time to the run (590 us in all).

On d3aa372 the ``errors`` run fails with eight errors, among them:

.. code-block:: text

   channel 0: ABORT TASK for tag 11 sent to target 3, no abort pending
   channel 0: 1 ABORT TASK sent after ABORTs of queued tasks, the last of target 3 at place 0
     of the selection queue, past the wrap from its head at 5: an abort of a task whose
     command has not been sent yet sends nothing
   channel 0: bus_reset_out with no protocol error or reset to answer
   channel 0: COMPLETE 40b0008c00040000 for task 51 (tag 11, target 9, lun 0, write,
     140 bytes), expected residual 140 status 00 code 08

With 94fe3af every run of ``tb/runs.txt`` passes in the four-state simulator and in the
sign-off's bench.

=============================================  ====================  ====================
Input                                          d3aa372               94fe3af
=============================================  ====================  ====================
Head at 5, twelfth aborted at place 0          ABORT TASK sent       nothing sent, 08h
Head at 7, twelfth (no answer) at place 2      bus reset, all 04h    nothing sent, 08h
=============================================  ====================  ====================

Weaknesses
----------

The bench follows the head from outside, counting commands that reach a target, selection
time-outs and 08h completions of tasks never sent. A command phase that a bus reset cuts after
``sel_done`` moves the head but is not counted. That does not happen in the ``errors`` run, but
an edit to the earlier cases of that run could shift the count, and the case would then pass
without reaching the wrap. On d3aa372 the first error of each input comes from the bus model's
general checks, and the message that names the rule follows it.
