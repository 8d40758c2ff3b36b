Timing ECO at 7.0 ns on the frozen base
=======================================

``make eco`` ran round 1 (``eco/round_1.tcl``, unchanged since eco_01) on the routed base
of the frozen RTL, in a clean clone of 0061ed3, with the sign-off's own parasitics of that
base (signoff_02, second run). The round took 7 s, and the extraction before it about
100 s.

Cause
-----

At 7.0 ns the base met setup by only +0.024 ns at the slow corner, on the path that
signoff_02 names: the capture of a nexus table read into the queue manager, where the
gate ``_44127_`` (``sg13g2_nor2b_1``) drives 89 fF. That gate is also the one cell behind
the macro output ``u_channel0.u_nexus.u_macro/A_DOUT[21]``, which the round's SRAM step
looks at first.

Round
-----

::

    start slow setup_wns_ns 0.024 setup_tns_ns 0.000 hold_wns_ns 0.134
    sram_read u_channel0.u_nexus.u_macro/A_DOUT[21] _44127_ sg13g2_nor2b_1 -> sg13g2_nor2b_2 slack 0.521
    sram_reads slow setup_wns_ns 0.210 setup_tns_ns 0.000 hold_wns_ns 0.134
    setup_repair slow setup_wns_ns 0.349 setup_tns_ns 0.000 hold_wns_ns 0.134
    cells_changed_by_repair 4
    nets_rerouted 9
    routed slow setup_wns_ns 0.496 setup_tns_ns 0.000 hold_wns_ns 0.098
    changed 4 of 55300 cells (0.01 %), allowed 2212

The SRAM step took that gate to ``sg13g2_nor2b_2``, which lifted the worst path to
+0.210 ns. The setup repair then resized three more cells and reached +0.349 ns, above
the round's 0.3 ns target. Hold at the fast corner stayed at +0.050 ns, above the round's
0.03 ns margin, so the hold repair did not run. Nine nets were routed again, with no DRC
or antenna violation. No cell was added, moved or removed, and the clock tree, pins and
macros are as in the base.

========================================= ================ ================
Figure                                    Base at 7.0 ns   After round 1
========================================= ================ ================
Setup slack, slow corner (round's timing) +0.024 ns        +0.496 ns
Hold slack, fast corner (round's timing)  +0.050 ns        +0.060 ns
Instances changed                                          4 of 55,300
========================================= ================ ================

Whole sign-off of the ECO database
----------------------------------

``signoff run signoff/scsi_engine_eco.toml -j 8 --record`` in the same clone took 40
minutes and ended::

    PASS  frozen       4 of 4 items passed, 292 s
    PASS  drc          3 of 3 items passed, 2372 s
    SIGNOFF PASS scsi_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

========================================= ================ ================
Figure                                    eco_01 (a5cd6ce) eco_02 (0061ed3)
========================================= ================ ================
Setup slack at 7.0 ns, slow corner        +0.237 ns        +0.352 ns
Hold slack, fast corner                   +0.091 ns        +0.050 ns
Instances changed                         162 of 53,014    4 of 55,300
Static IR drop, worst rail                0.08%            0.11%
Power at typical, workload, 7.0 ns        80.8 mW          83.3 mW
========================================= ================ ================

The frozen check finds no change of logic, pins, outline or clock tree. Coverage, mutants
and their three survivors are those of the base, since the RTL and the bench are the same
(signoff_02).
