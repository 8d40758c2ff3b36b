The make signoff of record
==========================

``make signoff THREADS=8`` ran once, as the README gives it, in a clean clone of 7ada405
with an empty build folder (``build`` a link to a new folder under ``/var/cache``). It
rebuilt the layout from the frozen RTL (0918983) on the floorplan that starts the die at
the origin (b5b0957), ran the own checks, the whole sign-off of the base at 7.3 ns, the
ECO round and the whole sign-off of the ECO database at 7.0 ns. It took 122 minutes
beside another sign-off run on the same machine, 39 and 35 of them in the two DRC checks
with the kit's extra rules. Both levels passed::

    SIGNOFF PASS scsi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO configuration now holds 7.0 ns by a goal on the period figure, since its old
``core_clk`` entry never bound (review finding R16). In this run the ECO's sdc check read
``period/func: holds at 3 corners`` and ``target/core_clk: 7 ns (at most 7), ... against
the design's target_ns``, and the goals check ``period_ns: 7 (at most 7)``. The base's
goals check passed the locked outline, ``die_area_um2`` 3,465,149 um2.

Own checks
----------

Every own check passed, and each refused its bad input:

=============================== ================================================ ==========================
Check                           Result                                           Bad input refused
=============================== ================================================ ==========================
Scan shift, eight chains        8,820 of 8,820 scan registers, SCAN SHIFT PASS   cut chain
No TopMetal2                    no shape on layer 134                            two TopMetal2 lines
Utilization                     53.0% at the start, core as at the floorplan     shorter core (twice)
IR feed points                  396 on 36 VDD straps, 407 on 37 VSS straps       no VSS straps
Antennas, stricter deck         no violation on the base and the ECO database    Ant.b on Metal1
Timing views against flat       4,368 port slacks within 2.6 ps, resets waived   fast view read as slow
Abstract in a chip              8 of 8 figures passed                            TopMetal2 obstruction,
                                                                                 open clock wire
=============================== ================================================ ==========================

At 7ada405 the views check still waived the two reset inputs (0.21 to 0.44 ns apart on
this layout); the hand-off changes after it remove that waiver, and the release run
(``release_02``) checks them too.

Figures
-------

============================================ ================== ==================
Figure                                       Base, 7.3 ns       ECO, 7.0 ns
============================================ ================== ==================
Setup slack, slow corner, ``func``           +0.581 ns          +0.380 ns
Hold slack, fast corner                      +0.055 ns          +0.055 ns
Setup TNS                                    0                  0
Cells changed by the ECO round               --                 3 of 55,614
Clock insertion delay, slow / typ / fast     1.886 / 1.212 /    1.886 / 1.212 /
                                             0.831 ns           0.831 ns
Clock skew, port register skew               300 ps, 143 ps     301 ps, 143 ps
Clock slew at typical                        66 ps              66 ps
Power at typical, workload                   78.8 mW            82.2 mW
Static IR drop, worst rail                   0.13%              0.14%
Lines and branches covered                   97.5%, 96.6%       97.5%, 96.6%
Mutants caught, all and control              96.7%, 90.0%       96.7%, 90.0%
Final utilization                            59.7%              59.7%
============================================ ================== ==================

The flow's clock report of the same build gives an SRAM clock advance of 0.850 ns at the
slow corner and 0.360 ns at the fast one, 1,026 hold cells, 155 of them on SRAM inputs.
Against the earlier layout of record (``release_01``), the new placement gained 0.257 ns
of setup at 7.3 ns and 5 ps of hold, and took 281 more hold cells, while those on SRAM
inputs fell from 201 to 155. The three surviving mutants are those of ``signoff_02``
(14, 91 and 107); the interface now leaves the time from an ENABLE write to a channel's
bus reset unspecified, so survivor 14 stays.

The ECO round started at +0.280 ns at 7.0 ns with the sign-off's parasitics of the base,
so the base meets 7.0 ns on its own. Its setup repair resized three cells on the worst
paths (``_38373_`` to ``sg13g2_nor3_2``, ``_67862_`` to ``sg13g2_and2_2`` and the flop
``queue_c_row[32]`` of channel 0 to ``sg13g2_sdfrbpq_2``), and the sign-off reads
+0.380 ns.

Worst paths
-----------

Setup at the slow corner in ``func``, base at 7.3 ns:

======= ===================================== =================================== =====================================================
Slack   Start                                 End                                 Cause
======= ===================================== =================================== =====================================================
+0.581  ch0 queue manager ``queue_c_row[32]`` ch0 queue manager                   queue table C read through the L_Q answer logic,
                                                                                  22 stages, ``sg13g2_o21ai_1`` driving 54 fF (0.92 ns)
                                              ``lq_reply_accept``
+0.586  ch1 queue manager ``task_state[0]``   ch1 context cache                   task state into the context count, 18 stages,
                                              ``active_remaining[7]``             ``sg13g2_nor3_1`` driving 79 fF (1.25 ns)
+0.643  port ``xcvr1_bus_reset_in``           ch1 ``xcvr_port``                   input buffer ``sg13g2_buf_1`` driving 178 fF from
                                              ``link_bus_reset_in``               the south pin (0.85 ns), 65% budget outside
+0.680  ch1 queue manager ``queue_c_row[52]`` ch1 bus sequencer ``arb_start_pulse`` table C read into the arbitration start, 15 stages,
                                                                                  ``sg13g2_nor2b_1`` driving 101 fF (1.11 ns)
+0.686  ch1 queue manager ``abort_head[0]``   ch1 queue manager ``queue_c_addr[0]`` abort list head into table C's address, 25 stages,
                                                                                  ``sg13g2_nand2_1`` driving 106 fF (0.93 ns)
======= ===================================== =================================== =====================================================

Setup at the slow corner in ``func``, ECO database at 7.0 ns:

======= ===================================== =================================== =====================================================
Slack   Start                                 End                                 Cause
======= ===================================== =================================== =====================================================
+0.380  ch1 queue manager ``queue_c_row[52]`` ch1 bus sequencer ``arb_start_pulse`` as the base's fourth path
+0.386  ch1 queue manager ``abort_head[0]``   ch1 queue manager ``queue_c_addr[0]`` as the base's fifth path
+0.387  ch1 queue manager ``abort_head[0]``   ch1 queue manager ``queue_c_addr[4]`` the same cone, ``sg13g2_nand2_1`` driving 106 fF
+0.390  ch0 framer ``cmd_index[3]``           ch0 framer ``token_word[24]``       command IU word select, 16 stages, slew buffer
                                                                                  ``sg13g2_buf_1`` driving 198 fF (1.07 ns)
+0.398  ch1 queue manager ``abort_head[0]``   ch1 queue manager ``queue_c_addr[7]`` the same cone
======= ===================================== =================================== =====================================================

Hold at the fast corner, the same five paths in both databases and in both modes:

======= ======================================= ======================================= ==========================================
Slack   Start                                   End                                     Cause
======= ======================================= ======================================= ==========================================
+0.055  ch1 queue manager ``queue_c_wdata[52]`` ch1 queue table C ``A_DIN[52]``         flop straight into the SRAM, whose clock
                                                                                        is 0.28 ns early; hold time 0.353 ns
+0.059  ch1 FIFO control ``in_mark[1][1]``      ch1 FIFO control ``in_mark[1][3]``      one gate between two flops, repaired to
                                                                                        the 50 ps uncertainty
+0.059  ch1 FIFO control ``in_mark[8][4]``      ch1 FIFO control ``in_mark[8][5]``      the same
+0.060  ch1 queue manager ``queue_c_wdata[54]`` ch1 queue table C ``A_DIN[54]``         as the first, one buffer between
+0.066  ch1 queue manager ``queue_c_wdata[53]`` ch1 queue table C ``A_DIN[53]``         as the first
======= ======================================= ======================================= ==========================================

If a later stepping needs more setup margin, the first change is in the queue manager:
its table C read feeds the L_Q answer, the arbitration start and the abort list through
15 to 25 stages, and a register on the table's read data would take most of them off the
critical list, at the cost of a cycle on those decisions that the interface's timing and
the bench's credit loop figure would have to allow. Short of an RTL change, the layout's repair should work at the sign-off's
1.12 capacitance scale, since every worst path ends in a small gate that drives 54 to
106 fF, and the south input ports should get a stronger buffer near the pin. For hold,
the SRAM data inputs of queue table C sit at the repair margin: a hold margin of 0.1 ns
on the SRAM inputs alone, or an SRAM advance nearer the planned 0.3 ns at the fast corner
(0.36 ns here), would give them room without touching the register paths.

Not checked or left out
-----------------------

As the run's notes say: density (not a sign-off check, see ``layout_probes_02``), the
SRAMs' insides in DRC and LVS (black boxes), equivalence with ``scan_en`` and
``test_mode`` held at 0, and 96 of 30,055 compare points of the RTL check (the deframer's
CRC state) resting on 20,000 random cycles instead of a proof. The reset synchronizer's
crossing is listed with a reason and not verified by the crossing check.
