Whole sign-off of the frozen RTL
================================

This run judged the base at 7.3 ns built from the frozen RTL (0918983), in a clean clone of
f4f2a50, which adds only bench cases, checks and documents to that RTL. ``make route
own-checks`` ran first in the clone, then ``signoff run signoff/scsi_engine.toml -j 8
--record``. It took 36 minutes, 21 of them in DRC, and ended::

    PASS  drc          3 of 3 items passed, 2130 s
    SIGNOFF PASS scsi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================= =============== ===============
Figure                                    signoff_01      signoff_02
                                          (0895377)       (f4f2a50)
========================================= =============== ===============
Cells after synthesis (sign-off count)    42,250          44,082
Placed cells, with fill                   53,014          55,602
Utilization, final                        59.4%           59.8%
Setup slack, slow corner, ``func``        +0.340 ns       +0.664 ns
Hold slack, fast corner                   +0.028 ns       +0.034 ns
Clock skew, port register skew            187 ps, 73 ps   241 ps, 84 ps
Clock slew at typical                     66 ps           53 ps
Power at typical, workload                77.4 mW         80.0 mW
Static IR drop, worst rail                0.08%           0.11%
Lines and branches covered                97.3%, 96.2%    97.5%, 96.6%
Mutants caught, all and control           96.7%, 85.0%    96.7%, 90.0%
========================================= =============== ===============

The worst setup paths are SRAM reads into the queue manager, as before. The die grew from
2184.8 x 1562.2 um to 2202.08 x 1573.58 um with the deframer's queue of ended IUs and the
L_Q queue's targets.

Three mutants survive, within the bars (26 of 30 and 14 of 20 are needed)::

    survivor 14 (all): rtl/scsi_channel.sv:84: u_register_file.enable[0] inverted in
        'enable || |enable_delay', in the logic of u_channel0.u_control_gate.enable
    survivor 91 (control): rtl/queue_manager.sv:1079: the case match for
        'if (bus_reset_pending) begin' stuck at 0, in the logic of u_channel1.u_queue_manager.reply
    survivor 107 (control): rtl/iu_deframer.sv:149:
        u_channel0.u_data_path.u_iu_deframer.reply_clear is never reset

For none of them does a case at the ports exist. 14 only delays the channel's start after
ENABLE by a cycle, which the specification does not bound. 91 makes the bus-reset branch
of the task engine give the answer that the L_Q branch would, but the same cycle carries
``lq_reply_clear``, and the deframer takes no answer in a cycle that clears. 107 leaves a
flop without its reset whose input comes from a flop with one, so it is 0 from the first
clock edge of the reset, and every reset lasts at least 100 ns with both clocks running.
Of the two survivors of signoff_01 that needed a case, the status flag of the L_Q queue is
caught now by the findings run on both channels, and the sign-off proves the missing reset
of the deframer's ``data_in_done`` equivalent.

What the run left out is in its notes: equivalence with scan held off, 93 of 30,055
compare points of the RTL check resting on random cycles (the deframer's CRC state), the
SRAMs as black boxes in LVS, and metal density, which it does not check. The own checks
(``make own-checks``) passed in the same clone: scan shift through all eight chains,
utilization, no TopMetal2, IR feed points, and the timing views against the flat layout,
each with its failing case.
