Placement after the deframer's queue of ended IUs
=================================================

This run placed the RTL of 0918983 (44,094 cells after synthesis) on the floorplan that
its area gives, with ``make place``. It closes the placement bar that placement_03 missed.

The worst path of placement_03 started at the L_Q answer, a flop in the control at the
spine, and ran through about 24 gate levels and two long wires into the inbound FIFO's
pointers and levels in the south band. Three changes moved it. The answer is now
registered in the deframer, beside the FIFO control. The inbound levels are stepped from
their own registers (``in_used`` is write less read, ``in_available`` commit less read),
so the answer only selects among sums formed from flops. The deframer's queue of IUs that
ended before their answer (review finding R12) came in with the same change.

====================================== ====================== ======================
Figure                                 placement_03 (0895377) placement_04 (0918983)
====================================== ====================== ======================
Cells after synthesis                  42,262                 44,094
Starting utilization                   53.0%                  53.0%
WNS / TNS at 7.3 ns, after placement   -2.709 / -34.170 ns    +0.364 / 0 ns
WNS / TNS at 7.0 ns, after placement   -3.009 / -44.131 ns    +0.064 / 0 ns
Gcell edges over the full capacity     0                      0
Gcell edges over the adjusted capacity 727                    399
Channel 1 mouth, west and east         461 and 345 nets       363 and 477 nets
====================================== ====================== ======================

The worst setup path at 7.0 ns is now the credit loop's second stage, from the registered
``req_count`` to ``ack_issued`` (+0.064 ns), followed by the queue manager's table writes
from ``task_state``. No path through the L_Q answer is among the report's worst. After
the clock tree and routing the same RTL reads +0.442 ns at 7.0 ns in the flow's timing with
the sign-off's parasitics (the start of the ECO round).

The channel mouth figure counts global-route guides across the spine side of each channel,
and moves by a hundred nets or more between placements of nearly the same netlist, so it is
read only as a sign that the mouths stay below their full capacity.
