Whole sign-off of the frozen RTL
================================

Two whole runs judged the base at 7.3 ns built from the frozen RTL (0918983), each in a
clean clone, after ``make route own-checks`` there, with ``signoff run
signoff/scsi_engine.toml -j 8 --record``. Each took 36 minutes, 21 of them in DRC, and
ended ``SIGNOFF PASS scsi_engine: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``.

The first run (clone of f4f2a50) showed an SRAM clock advance of only 0.561 ns at the slow
corner in the routed layout, against the plan's 0.7 ns. The tree builds the SRAM branch
on placement estimates, with which the registers read 1.889 ns, and 1.777 ns after
routing, while the branch moved by 0.014 ns. The branch therefore now aims 0.1 ns earlier
(0061ed3), and the second run (clone of 0061ed3, the same RTL) is the sign-off of record.

========================================= =============== ===============
Figure                                    First run       Second run
                                          (f4f2a50)       (0061ed3)
========================================= =============== ===============
SRAM clock advance, slow and fast         0.561, 0.223 ns 0.727, 0.304 ns
Hold cells, of them on SRAM inputs        1,070, 345      745, 201
Cells after synthesis (sign-off count)    44,082          44,082
Placed cells, with fill                   55,602          55,287
Utilization, final                        59.8%           59.7%
Setup slack, slow corner, ``func``        +0.664 ns       +0.324 ns
Hold slack, fast corner                   +0.034 ns       +0.050 ns
Clock skew, port register skew            241 ps, 84 ps   217 ps, 89 ps
Clock slew at typical                     53 ps           54 ps
Power at typical, workload                80.0 mW         79.9 mW
Static IR drop, worst rail                0.11%           0.11%
Lines and branches covered                97.5%, 96.6%    97.5%, 96.6%
Mutants caught, all and control           96.7%, 90.0%    96.7%, 90.0%
========================================= =============== ===============

The second run's worst setup path is the queue manager's capture of a nexus table read,
from ``nexus_state`` through the row's select logic, where a ``sg13g2_nor2b_1`` drives
89 fF over a long wire::

     6  172.8475  0.8510  0.7504  3.3124 v _38224_/Y (sg13g2_nand2b_2)
     5  103.1714  0.5331  0.5299  6.7706 v _44074_/Y (sg13g2_inv_1)
     1   89.0689  1.1574  1.1667  7.9373 ^ _44127_/Y (sg13g2_nor2b_1)
                                  0.3238   slack (MET)

The flow's own timing put every path into that register above +0.6 ns, so its repair left
the cell alone. Why the flow and the sign-off differ by 0.3 ns on this path was not traced. A likely cause
is in the run's notes: the sign-off takes the slow corner's capacitance as 1.12 times the
extraction rules' nominal figure, and the flow extracts at the nominal, which weighs most
on gates that drive long wires, as these do.
The ECO round at 7.0 ns, which times with the sign-off's parasitics, resizes the cell
(eco_02). The cause was later confirmed: with that scale and the technology's via
resistance, the flow's extraction reads +0.290 ns on this layout (extraction_01). The die is 2202.08 x 1573.58 um in both runs.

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

What the runs left out is in their notes: equivalence with scan held off, 93 of 30,055
compare points of the RTL check resting on random cycles (the deframer's CRC state), the
SRAMs as black boxes in LVS, and metal density, which the sign-off does not check. The own
checks (``make own-checks``) passed in the same clones: scan shift through all eight
chains, utilization, no TopMetal2, IR feed points, and the timing views against the flat
layout, each with its failing case.
