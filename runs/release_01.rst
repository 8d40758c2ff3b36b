Whole sign-off of both databases with the release bars
======================================================

Two clean clones of 8442c66, each with an empty build folder, ran ``make route``. In the
first, ``make own-checks`` ran beside ``signoff run signoff/scsi_engine.toml -j 8
--release``; in the second, ``make eco``, then ``make antenna-strict-eco`` beside
``signoff run signoff/scsi_engine_eco.toml -j 7 --release``. A single clean clone of
f4d9deb had run the same steps one after the other, with the same verdicts and figures.
The layout is that of 0061ed3 (signoff_02, eco_02): the later commits change the flow's
extraction for its own reports and views, the hand-off rules, the floorplan's way to the
same outline, checks and documents, and ``make route`` rebuilds the same DEF.

Verdicts::

    SIGNOFF PASS scsi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run took 15 to 18 minutes. With the release bars the sign-off leaves out the kit's
extra DRC rules ("the kit's extra rules were not run: this is a release of over 10,000
cells") and density ("density was not checked"); the runs of signoff_02 and eco_02 on
the same layout ran the extra rules and passed. The ``record`` check held every main
figure within 2% of ``runs/signoff.csv``.

============================================ ================== ==================
Figure                                       Base, 7.3 ns       ECO, 7.0 ns
============================================ ================== ==================
Setup slack, slow corner, ``func``           +0.324 ns          +0.352 ns
Hold slack, fast corner                      +0.050 ns          +0.050 ns
Clock latency, slow corner                   1.871 ns           1.871 ns
Clock skew, port register skew               217 ps, 89 ps      216 ps, 89 ps
Clock slew at typical                        54 ps              54 ps
Power at typical, workload                   79.9 mW            83.3 mW
Static IR drop, worst rail                   0.11%              0.11%
Cells after synthesis (sign-off count)       44,082             44,082
Placed cells, utilization                    55,287, 59.7%      55,287, 59.7%
Lines and branches covered                   97.5%, 96.6%       97.5%, 96.6%
Mutants caught, all and control              96.7%, 90.0%       96.7%, 90.0%
ECO: cells resized, moved, nets rerouted                        4, 2, 9
============================================ ================== ==================

The three surviving mutants are those of signoff_02 (14, 91 and 107), with the reasons
given there. What the runs left out is in their notes, as in signoff_02: equivalence with
scan held off, 95 of 30,055 compare points of the RTL check resting on 20,000 random
cycles (the deframer's CRC state), and the SRAMs as black boxes in LVS and DRC.

Own checks in the same clone, each with its failing case: scan shift through all eight
chains, no TopMetal2, utilization (53.0% at the start, 59.7% final), IR feed points, the
timing views against the flat layout (4,368 port slacks within 1.4 ps, the two reset
inputs waived), and the stricter antenna deck on the base and on the ECO database, with
no violation.
