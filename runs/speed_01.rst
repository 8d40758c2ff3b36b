Speed grade trial: release 1.4's flow at 6.25 ns, and what binds there
======================================================================

A 160 MHz grade runs ``core_clk`` at 6.25 ns, 0.75 ns under the ECO database's 7.0 ns. Before any
change, release 1.4's RTL, constraints and flow were run with ``CORE_PERIOD`` at 6.25 ns, from
synthesis on, into a trial folder, and the worst endpoints at global route were split by class
with ``flow/path_classes.tcl``. The record decides from them what the flow fixes and what the RTL
would fix: every class meets at 6.25 ns with 0.37 ns or more, so no RTL change is called for, and
the grade differs from the base only in its period and its hold margin.

Runs
----

The trial was built at commit 2aeb3f1, whose flow, constraints and RTL are release 1.4's (4126cdd),
with ``make build/trial160/scsi_engine/9_final.gds RUN=build/trial160/scsi_engine CORE_PERIOD=6.25
FILL_TIMING_PERIOD=6.25 THREADS=8``. Its path classes came from ``flow/path_classes.tcl`` (commit
2dd6893) on its ``7_groute.odb``, as ``make path-classes`` runs it. Its sign-off figures came from
``signoff run signoff/scsi_engine_160.toml --only timing,power`` and, with the fill as ground wires,
``-D layout=9_final_fill_grounded --only slack``.

=====================================  =================================================
Stage                                  Trial at 6.25 ns
=====================================  =================================================
Synthesis                              34,793 cells, 8,928 registers, met by 0.01 ns on
                                       its estimate (release 1.4 at 7.3 ns: 34,587 cells)
Global route, before its repair        setup +0.361 ns, hold -0.121 ns
Global route, after its repair         setup +0.368 ns, hold +0.100 ns
Flow's final timing (own extraction)   setup +0.358 ns, fast-corner hold +0.134 ns
Sign-off, slow-corner setup            +0.415 ns
Sign-off, hold (fast corner)           +0.131 ns
Sign-off with the fill as ground       setup +0.339 ns, hold +0.130 ns
Workload power, typical                55.79 mW (bar 56.8 mW)
Insertion delay, slow / skew           1.581 ns / 199 ps
Hold buffers                           2,265, none on a path within 0.3 ns of setup
=====================================  =================================================

The cell count after synthesis is 34,793, against the plan's 32,000 (8.7% over) and the limits'
64,000.

The worst 20 endpoints at global route
--------------------------------------

All 20 are SRAM reads into the queue manager's row registers of channel 1: the nexus table
(15) and queue tables A and C (5), from +0.370 to +0.428 ns. Their mean, in ns of the 6.25 ns
period (the launch, the data path, setup and uncertainty, less the capture clock and the
pessimism removal, plus the slack):

=================================================  =========  ========
Part of the path                                   Mean (ns)  Share
=================================================  =========  ========
SRAM clock at its pin (launch)                     1.151      18.4%
SRAM access, clock to data out                     5.478      87.6%
Cells behind the SRAM (one or two)                 0.160      2.6%
Wires                                              0.027      0.4%
Hold buffers                                       0.000      0
Setup time of the register                         0.331      5.3%
Uncertainty                                        0.219      3.5%
Capture clock at the register (less)               -1.506     -24.1%
Pessimism removal (less)                           -0.016     -0.3%
Slack                                              0.398      6.4%
=================================================  =========  ========

The SRAM's access time is the whole of these paths: the logic behind it is one or two cells. The
capture clock comes 0.355 ns after the SRAM's, by the flow's SRAM clock advance. Of the clock
arrivals, the derates take 0.118 ns that the pessimism removal does not give back, the cost of
the uncommon clock path (1.9% of the period).

The worst of each class
-----------------------

Among the 2,000 worst endpoints, the worst of each class (``+hold``: a hold buffer on the path):

===========  ========  ======  ==================================================================
Class        Slack     Stages  Worst path
===========  ========  ======  ==================================================================
SRAM read    +0.370    3       channel 1 nexus table to ``nexus_row[22]``
Logic cone   +0.515    33      channel 1 ``u_bus_sequencer.state[1]`` to ``abort_count[2]``
Logic cone   +0.546    27      channel 1 ``select_head[1]`` to ``probe_aborted``
Logic cone   +0.585    29      channel 0 ``lq_bytes[0]`` to ``frame_held``
Logic cone   +0.608    28      channel 1 FIFO ``out_count[4]`` to credit ``lq_threshold[8]``
Output xcvr  +0.549    7       ``xcvr_own_id[2]`` to ``xcvr1_own_id[2]`` (65% budget: 4.06 ns)
Input xcvr   +0.708    1       ``xcvr0_req_count[3]`` into ``req_count[3]``
Input host   +0.780    12      ``host1_rd_ready`` into the host data port's ``slots[2]``
Input scan   +0.919    2       ``scan_in[6]``
Reset        +1.110    19      ``engine_reset_n`` to the recovery check of channel 1's registers
+hold        +0.996    2       ``xcvr0_resel_id[2]``; no hold buffer sits on a worse path
===========  ========  ======  ==================================================================

The logic cones carry 0.07 to 0.10 ns of uncommon clock path each, and meet by 0.5 ns. The port
groups meet their budgets with 0.55 ns or more. At sign-off the order is the same: the SRAM reads
bind (+0.415 ns, channel 1's nexus table), then the logic cones.

What the flow fixes and what the RTL fixes
------------------------------------------

- **RTL:** no path in this record calls for a change. The cones that bound release 1.4 at 7.0 ns
  (table C's read through the L_Q answer, the abort list head into table C's address, the task
  state into the context count, the framer's command word select) all meet at 6.25 ns: every
  logic cone meets by +0.515 ns or more at global route, and every SRAM read by +0.370 ns or more. The paths that bind are SRAM reads with one or two cells behind the macro, which a
  pipeline register in the RTL would not shorten. The RTL, the specification, the interface
  document and the reference model stay release 1.4's, and so do the 7.3 and 7.0 ns databases.
- **Flow:** the grade is release 1.4's flow at 6.25 ns, with one change: the hold margin.
- **Clock tree:** the uncommon clock path takes 0.118 ns from the binding paths and 0.07 to
  0.12 ns from the rest, against 0.37 ns or more of slack. It is not among the main losses, so
  the top that hangs the slower subtrees a level higher (``runs/clock_01.rst``, Not done) was not
  built for the grade: it would cost a new tree and its skew risk, which broke the sign-off's
  port skew the last time a top was built above the tree builder's subtrees, for no path that
  misses.

The hold margin
---------------

Release 1.4's flow repairs hold to 0.1 ns at the tree, at global route and after routing. The
trial measured what that margin must cover:

==============================================  ==========
Fast-corner hold of the trial                   ns
==============================================  ==========
Flow's final timing (own extraction)            +0.134
Sign-off                                        +0.131
Sign-off with the fill as ground wires          +0.130
==============================================  ==========

The flow reads 0.003 ns more than the sign-off, and the fill takes 0.001 ns. Above the grade's
target of +0.030 ns that is 0.034 ns; with a fifth in hand the grade repairs hold to 0.041 ns
(``flow/grade_160.mk``). The base and the ECO database keep 0.1 ns, so that they stay release
1.4's byte for byte.

The grade's first build with that margin (``make route-160``, commit 52f77db, the configuration's
constraints with the crossing bound at one period):

==============================================  ================  ==========================
Figure                                          Trial (0.1 ns)    Grade (0.041 ns)
==============================================  ================  ==========================
Hold buffers (``make hold-buffers``)            2,265             1,305
Of them within 0.3 ns of setup                  0                 0
Least setup slack through a hold buffer         +0.651 ns         +0.894 ns
Sign-off setup / hold                           +0.415 / +0.131   +0.356 / +0.055
With the fill as ground wires, setup / hold     +0.339 / +0.130   +0.337 / +0.050
Gap of the flow's fast hold over the sign-off   0.003 ns          0.006 ns
Workload power, typical                         55.79 mW          55.88 mW
Insertion delay slow / typical / fast           1.581 ns (slow)   1.728 / 1.117 / 0.769 ns
Skew / port skew                                199 / 85 ps       363 / 108 ps
==============================================  ================  ==========================

The grade's netlist differs from the trial's (its constraints bound the crossings to 6.25 ns in
synthesis too), so its tree differs. Its skew of 363 ps is larger than the trial's and release
1.4's 219 ps; the sign-off bounds port skew (0.5 ns) and clock-pin slew, not this figure, and the
grade meets setup and hold with it. The power is 55.88 mW against the trial's 55.79 despite 960
fewer hold buffers, because the netlists differ: it stays under the 56.8 mW bar by 0.9 mW.
