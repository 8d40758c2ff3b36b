Timing ECO at 7.0 ns, round 1
=============================

The ECO takes the routed base of ``scsi_engine`` (``build/scsi_engine/9_final``) from
7.3 ns to 7.0 ns without touching its logic, pins, macros or clock tree. ``make eco`` runs
``eco/round_1.tcl`` on the base with the sign-off's own parasitics of it, counts the
changed cells against the base with ``eco/count_changes.tcl`` and streams the GDS. The
round takes about 7 s, and the sign-off's extraction of the base before it about 100 s.
The base was rebuilt twice from new RTL while the round was written, and the round was run
on each. The figures below are those of the last base (RTL of ea2cb6d, 51,076 cells in the
layout without fill), unless a section says otherwise.

Cause
-----

At 7.0 ns the base met setup by +0.198 ns, timed with the sign-off's parasitics. Eleven of
its twelve worst paths were SRAM reads into the queue manager, between +0.20 and +0.43 ns,
and the next path after them had +1.17 ns. The four worst read the nexus tables, and on
each the macro's output bit drives a single ``sg13g2_buf_1`` into about 150 fF of wire::

    1    0.004    0.066    5.445    6.754 ^ u_channel1.u_nexus.u_macro/A_DOUT[21]
    1    0.150    0.948    0.741    7.495 ^ max_cap3936/X (sg13g2_buf_1)
    1    0.004    0.225    0.410    7.905 v _34265_/Y (sg13g2_a22oi_1)
                                   0.198   slack (MET)

The timing repair left such buffers as they were at every margin we tried (0.3 to 0.4 ns,
on this base and the one before). We did not find out why. The round therefore has a step of its own for the one cell behind
each macro output: where that cell lies on a path under the margin, it tries each drive of
the cell's family from the smallest up, and keeps the first that clears the margin. The
general setup repair runs after it, with sizes, buffers, pin swaps and gate copies only.

Margin
------

The round aims at +0.3 ns in its own timing. That is the +0.1 ns asked for at the slow
corner, and 0.2 ns more for the SRAM reads, because 5.4 ns of the 7.0 ns period is the
macros' own clock-to-output from their models. The round times with the sign-off's
parasitics on every net that they cover. New nets would get global-route estimates, which
read the worst path of the base 0.06 ns more pessimistically than the sign-off. Hold is
repaired only if an end falls under +0.03 ns, because once it runs the repair pads every
end that meets hold narrowly (180 of them on an earlier base).

What the round changed
----------------------

Four cells, each an ``sg13g2_buf_1`` behind a nexus table output that became an
``sg13g2_buf_2`` (+7.3 um2 in all):

=============================== ============= =============================
Macro output                    Cell          Path slack in the round
=============================== ============= =============================
``u_channel1.u_nexus`` bit 21   max_cap3936   +0.198 to +0.611 ns
``u_channel0.u_nexus`` bit 5    max_cap3952   +0.220 to +0.598 ns
``u_channel1.u_nexus`` bit 28   max_cap3943   +0.248 to +0.619 ns
``u_channel0.u_nexus`` bit 16   max_cap3963   +0.286 to +0.645 ns
=============================== ============= =============================

The general setup repair then found no end under the margin, and hold was not repaired.
Nine nets were routed again (eight by the round's own count), with 0 violations and 0
antenna violations. The worst path is
now the read of bit 11 of the nexus table of channel 1, which has the same kind of buffer
and was just over the margin::

    1    3.6939   0.0648   5.4439   6.7533 ^ u_channel1.u_nexus.u_macro/A_DOUT[11]
    1  125.7070   0.7954   0.6461   7.3995 ^ max_cap3926/X (sg13g2_buf_1)
                                             0.3289   slack (MET)

=============================== ============ ============= =========================
Figure at 7.0 ns                Base         After round 1 Measured by
=============================== ============ ============= =========================
Setup WNS, slow                 +0.198 ns    +0.329 ns     sign-off, slack
Setup TNS                       0            0             sign-off, slack
Setup WNS, fast                 +1.740 ns    +1.743 ns     sign-off, slack
Hold WNS, slow                  +0.119 ns    +0.119 ns     sign-off, slack
Hold WNS, fast                  +0.041 ns    +0.041 ns     sign-off, slack
Clock slew, port skew                        63 ps, 57 ps  sign-off, clocks
Cells added, removed, resized                0, 0, 4       sign-off, frozen
Nets rerouted                                9             sign-off, frozen
Changed cells                                4 of 2,043    own count, 4% of 51,076
=============================== ============ ============= =========================

The base column is the round's own timing before any change, with the sign-off's
parasitics. The round column is ``signoff run signoff/scsi_engine_eco.toml --only
slack,electrical,clocks,frozen,equiv``, which passed all five checks (39, 19, 16, 4 and 6
items). The round's own timing had predicted +0.340 ns. The equivalence check of the ECO
netlist with the RTL (``make eco-equivalence``) passed as well.

Earlier bases
-------------

The same round ran on the two bases before this one:

============ ======= =========== ========================================= ============
RTL          Cells   Base WNS    Round 1                                   Sign-off WNS
============ ======= =========== ========================================= ============
d708a10      49,993  +0.190 ns   4 resized: two buffers, an inverter and   +0.350 ns
                                 a register, on queue manager and context
                                 cache logic
7db8997      50,289  +0.264 ns   1 resized: the buffer behind bit 58 of    +0.342 ns
                                 queue table C in channel 1
============ ======= =========== ========================================= ============

On the first, the register ``u_channel0.u_context_cache.active_pointer[0]`` drove 182 fF
from ``sg13g2_sdfrbpq_1`` and became ``sg13g2_sdfrbpq_2``. The frozen check passed, so sizing
a clock sink does not count as a change of the tree. The sign-off read +0.350 ns where the
round had predicted +0.348 ns. On the second the sign-off's slack check also ran on an
unchanged copy of the base and read +0.263 ns, against +0.264 ns in the round's timing.

Open and unchecked
------------------

* The sign-off's constraint check fails on the ECO. The SDC gives ``core_clk`` a setup
  uncertainty of 3% of the period, 0.210 ns at 7.0 ns, and the specification's limits hold
  it to 0.219 ns, which is 3% of 7.3 ns. The SDC must take at least 0.219 ns in the ECO's
  modes. That costs 9 ps of setup.
* A whole sign-off run of the ECO database was started after the partial one, but the
  base's synthesized netlist had been rebuilt from newer RTL by then, while its layout had
  not. In that run equiv (422 registers differ), gatesim (the newer bench's findings test)
  and sdc failed, structure and crossings failed for want of the base configuration's
  later entries, and lock, design, bench, coverage, mutants, size, placement, macros,
  grid, routing, antenna, power, ir, lvs, parasitics, corners, slack, clocks, electrical,
  constrained, exceptions and frozen passed. The ECO configuration now carries those
  entries, and ``--only structure,crossings`` passed with them. The run must be repeated
  once the base is rebuilt from one RTL state.
* The flow's extraction at the end of the round reads +0.461 ns, 0.13 ns better than the
  sign-off, and is only a check that the round kept its gain.
* The hold repair and the buffering of new nets have not been exercised on any base.

Round 1 on the base of 0895377
------------------------------

From a clean clone of a5cd6ce (the RTL of 0895377 with the ECO scripts and
configuration), ``make eco`` ran round 1 on the routed base that had just signed off at
7.3 ns, and a whole ``signoff run signoff/scsi_engine_eco.toml`` judged the
result. The base met 7.0 ns by only +0.040 ns in the round's own timing with the
sign-off's parasitics, so the round worked harder than on the earlier bases: the SRAM
read step resized 7 buffers behind macro outputs (one to ``sg13g2_buf_8``), and setup
repair then sized and buffered the rest of the paths under its margin::

    start slow setup_wns_ns 0.040 setup_tns_ns 0.000 hold_wns_ns 0.133
    routed slow setup_wns_ns 0.369 setup_tns_ns 0.000 hold_wns_ns 0.150
    changed 156 of 53026 cells (0.29 %), allowed 2121

The whole sign-off ended::

    PASS  frozen       ...
    PASS  drc          3 of 3 items passed, 2030 s
    SIGNOFF PASS scsi_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================== ============== ==============
Figure                               Base at 7.0 ns After round 1
==================================== ============== ==============
Setup WNS, slow (sign-off)           +0.040 ns      +0.237 ns
Setup TNS                            0              0
Hold WNS, fast (sign-off)            +0.028 ns      +0.091 ns
Cells added, resized, moved                         121, 35, 6
Changed instances, of 53,014                        162 (0.31%)
Allowance (4%)                                      2,121
Nets rerouted                                       629
Static IR drop, worst rail           0.08%          0.08%
==================================== ============== ==============

The base figure at 7.0 ns is the round's own timing of the base with the sign-off's
parasitics. The sign-off's frozen check counts 6 cells as moved that the round's own
count does not: cells next to a resized cell that the legalizer shifted. All of them are
within the allowance, which counts every added, resized and moved cell.
