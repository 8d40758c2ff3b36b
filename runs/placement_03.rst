Placement after the L_Q queue
=============================

This run placed the RTL of 0895377 (42,262 cells after synthesis, with the queue of
waiting L_Qs) on the floorplan derived from its area, as ``make ci`` does on a clean
clone. It showed that placement-stage repair no longer closes timing, although the
routed layout of the same RTL signs off.

=========================================== ================================
Figure                                      Value
=========================================== ================================
Starting utilization                        53.0% (1,767,898 um2 over 3,338,641 um2)
WNS / TNS at 7.3 ns, after placement        -2.709 / -34.170 ns (33 endpoints)
WNS / TNS at 7.0 ns, after placement        -3.009 / -44.131 ns
Global route                                no gcell edge over its full capacity;
                                            727 edges over the adjusted capacity
Channel 1 mouth, west and east              461 and 345 nets on 384 tracks
Routed, sign-off at 7.3 ns (same RTL)       +0.340 ns
=========================================== ================================

The worst paths start at ``lq_reply_accept`` of a channel's queue manager, in the spine,
and end at the inbound FIFO counters ``fifo_control.in_available`` in the south band::

     5  0.254  0.667  0.824  0.824 v u_channel0.u_queue_manager.lq_reply_accept$_DFF_PP0_/Q
     1  0.140  1.802  1.769  2.593 ^ remap11990/Y (sg13g2_nor2b_1)
     ...
                          9.420 v u_channel0.u_data_path.u_fifo_control.in_available[8]$_DFF_PP0_/D
                         -2.709   slack (VIOLATED)

The reply drops the words of a refused IU by moving the FIFO's write pointer back, and
that decision runs through about 24 gate levels and two long wires, driven by single-size
gates that the placement repair did not resize. The repair after the clock tree does
size them, so the routed layout meets 7.3 ns and 7.0 ns, but the path is the weakest in
the design. The fix belongs in the RTL before freeze: register the reply beside the FIFO
control, so that the pointer step starts from a flop in the south band.
