Release 1.7
===========

Release 1.7 is commit e84a832: release 1.6's flow and floorplan with the queue manager's fix of
``runs/fixes_02.rst`` and its bench case. All three databases were laid out again from synthesis
on, in release 1.6's pins and outline, and the ECO database by a new ECO round on the new base.
In a clean clone of e84a832, with ``build`` a link to a new, empty folder under ``/var/cache``,
on 15 cores, started 1 h 03 min into the working session::

    make signoff THREADS=8                                                        # 137 min
    # on that build, at most two whole sign-offs at a time:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    signoff run signoff/scsi_engine_160.toml --release -j 4 --out build/signoff/release_160
    make handoff-all pictures THREADS=4       # stopped at the grade's check-views
    make -k check-handoff-sdc check-handoff-lef HANDOFF_DATABASE=160 THREADS=4
    make pictures density THREADS=4

``make signoff`` rebuilt release 1.6's base from commit c42b5de (``make release-base``, byte for
byte as ``flow/releases.mk`` records it), built the base, the ECO database and the grade, ran
the own checks of the three side by side, then the base's sign-off beside the ECO database's and
the grade's after them, and timed the three with their fill. The base's ``--release`` run went
beside the grade's sign-off (35 min), and the ECO database's and the grade's beside each other
after it (34 and 35 min).

A first start of ``make signoff`` at e84a832's parent was stopped in its first minute, since
``runs/signoff.csv`` still held release 1.6's figures and the record check would have failed on
the new layouts. The record was renewed from the same layouts built in the working tree
(``--record --only size,placement,routing,slack,exceptions,constrained,power``), which is
commit e84a832. Those layouts had the same bytes as this build's.

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults        (--release)
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults    (--release)
    SIGNOFF PASS scsi_engine_160: 31 passed; not applicable: rebuilt, levels, faults    (--release)

The fill's timing by the sign-off's extraction (``--only slack`` on the DEFs that carry the fill
as ground wires)::

    scsi_engine      PASS  slack  39 of 39 items   setup_slack_ns=0.57672 hold_slack_ns=0.12835
    scsi_engine_eco  PASS  slack  39 of 39 items   setup_slack_ns=0.3226 hold_slack_ns=0.12835
    scsi_engine_160  PASS  slack  39 of 39 items   setup_slack_ns=0.39159 hold_slack_ns=0.045603

The base's and the grade's frozen checks hold them to release 1.6's rebuilt base (pins and
outline, 0 changes each). The ECO database's holds logic, pins, outline and clock tree to the
new base (2 cells resized and 1 moved, 8 nets rerouted).

Figures
-------

========================================= ===================== ===================== =====================
Target                                    Base, 7.3 ns          ECO, 7.0 ns           160 MHz grade, 6.25 ns
========================================= ===================== ===================== =====================
Setup, slow, with OCV / TNS               +0.662 ns / 0         +0.407 ns / 0         +0.418 ns / 0
Hold, slow / typical / fast               +0.371 / +0.222 /     +0.371 / +0.222 /     +0.200 / +0.094 /
                                          +0.130 ns             +0.130 ns             +0.048 ns
Fill as ground wires, setup / hold        +0.577 / +0.128 ns    +0.323 / +0.128 ns    +0.392 / +0.046 ns
Workload power, typical                   48.65 mW              50.72 mW              56.91 mW
Static IR drop, VDD / VSS                 0.150 / 0.051%        0.156 / 0.054%        0.062 / 0.066%
``core_clk`` insertion, slow / typ / fast 1.598 / 1.020 /       the same              1.780 / 1.140 /
                                          0.693 ns                                    0.777 ns
``reg_clk`` insertion, slow / typ / fast  0.484 / 0.316 /       the same              0.639 / 0.399 /
                                          0.225 ns                                    0.259 ns
Clock skew, slow / port register skew     325 / 114 ps          325 / 114 ps          272 / 112 ps
Clock-pin slew, typical                   54 ps                 54 ps                 66 ps
Cells after synthesis                     35,416                35,416                35,628
Placed instances, cell area               51,372, 990,472 um2   51,372, 990,479 um2   49,873, 977,978 um2
Timed / excepted endpoints                46,962 / 6,094        the same              the same
Starting utilization                      51.9%                 51.9%                 51.9%
========================================= ===================== ===================== =====================

The skew is the spread of the sign-off's clock arrivals at the ``core_clk`` registers at the slow
corner (its ``sta.tsv``), the port register skew the sign-off's own bound check (at most 0.5 ns).

The ECO round started from the base, timed at 7.0 ns with the sign-off's parasitics of its DEF
with the fill, at +0.276 ns against its 0.3 ns aim, with one endpoint below it. It resized 2
cells and moved 1 of 51,388 (0.006%, allowance 4%), which took the flow's own timing to
+0.355 ns and the sign-off's to +0.407 ns, +0.323 ns with the fill as ground wires.

Against release 1.6 (``runs/release_08.rst``) the base's setup rose from +0.505 to +0.662 ns
and its power fell from 48.96 to 48.65 mW, with 102 fewer cells after synthesis, since the fixed
comparison is one bit narrower, and 492 fewer placed instances. The new placement gave a shorter
``core_clk`` tree, 1.598 ns against 1.831 ns at the slow corner, but a wider spread of its
arrivals, 325 ps against 247 ps. The ECO database's setup with the fill as ground is +0.323 ns
(release 1.6: +0.288 ns). The grade's power, 56.91 mW, is 0.11 mW over its 56.8 mW bar, taken
from release 1.4's base energy a cycle, and 0.09 mW over the same bar taken from release 1.7's
base (56.82 mW). Its ``reg_clk`` tree grew from 0.513 to 0.639 ns at the slow corner.

Hashes
------

============================= ==================================================================
File                          SHA-256
============================= ==================================================================
Base ``synth/scsi_engine.v``  ``eb075eb166ce1e548da09201c316d4d6d9b97bb1ade179f4c5fb31f6a3173442``
Base ``9_final.def``          ``98437ee232d8603d908ae281e2559a681b7a30a538586ded4424b40882aa4645``
Base ``9_final.gds``          ``ae9055f76bc139a28980f69eaa62407f894ef5a2e2764f18345e0e2e61ab3198``
ECO ``final.def``             ``6ac94e2387a311d1509bd93d39832f4f0c24f0644d40fce1fc769e65bbfe1ba7``
ECO ``final.gds``             ``05a81aada52c1dee99c8005237bffc0e87052e3a03f1ebc39b522cf67f2d365b``
Grade ``9_final.def``         ``d698af33dcb18b074751fdf34fa873453a283b5b9847ec98b2e1a9da22eb7ba5``
Grade ``9_final.gds``         ``d4e4ba5a79c269d13b7584f86a477642116b37cad9bb3d9a03c1e3caee562403``
============================= ==================================================================

``flow/releases.mk`` records the base's three as release 1.7's.

Hand-off
--------

``make handoff-all`` wrote and checked the base's and the ECO database's views, and stopped at
the grade's ``check-views``, so ``build/handoff/manifest.txt`` was not written for this build.
The grade's port slacks match flat timing, but its typical view gives ``core_clk`` a minimum
period of 3.674 ns where flat timing gives 3.630 ns, 44 ps apart against the check's 25 ps::

    FAIL build/handoff/work/160/views/view_typ_periods.txt: core_clk minimum period: 3.6302 ns, against 3.6740 ns, gap +0.0438 ns
    views: 4368 port slacks with a largest gap of 0.0018 ns, 6 clock periods with a largest gap of 0.0438 ns compared outside the waived ones, 0 waived, 1 failures

The flat figure is taken with clock reconvergence pessimism removed. Taken without it, in the
same session with ``sta_crpr_enabled`` at 0, it is 3.701 ns, so the view's figure lies between
the two, as the model writer's periods did before, but 44 ps above the first where release 1.6's
lay within 10 ps. The view is pessimistic, so a chip that reads it allows the grade a longer
period than it needs, never a shorter one. The check stays as it is and this is a listed miss.
The grade's constraints and abstract were then checked apart (``check-handoff-sdc``,
``check-handoff-lef``).

============================================ ============== ============== ==============
Check                                        Base           ECO            Grade
============================================ ============== ============== ==============
Views against flat timing, ports             2.8 ps         2.8 ps         1.8 ps
Views against flat timing, periods           1.5 ps         7.8 ps         43.8 ps (FAIL)
Hand-off constraints, plain session          0.1 ps         0.1 ps         0.1 ps
LEF without ``ANTENNA`` lines                ``8124b403...`` the same      the same
============================================ ============== ============== ==============

The least port slacks of the views with the signed-off constraints:

========================== ======================== ======================== ======================== ========================
Ports                      Base, setup, slow        Base, hold, fast         Grade, setup, slow       Grade, hold, fast
========================== ======================== ======================== ======================== ========================
``xcvr0_``                 1.007 ns                 0.152 ns                 0.644 ns                 0.065 ns
``xcvr1_``                 0.894 ns                 0.146 ns                 0.668 ns                 0.088 ns
``host0_``                 0.924 ns                 0.140 ns                 0.546 ns                 0.080 ns
``host1_``                 0.671 ns                 0.174 ns                 0.437 ns                 0.047 ns
``csr_``                   7.500 ns                 0.212 ns                 7.193 ns                 0.188 ns
``scan_in``, ``scan_out``  1.073 ns                 0.186 ns                 1.210 ns                 0.118 ns
``core_rst_n``             6.165 ns                                          5.516 ns
``reg_rst_n``              6.501 ns                                          5.779 ns
========================== ======================== ======================== ======================== ========================


Not checked or left out
-----------------------

``make density`` ran on this build after the hand-off and the pictures. The kit's DRC with its
density rules found one marker on each of the three GDS, TM2.c (TopMetal2 at 0% against 25%),
each configuration's only pending row (``OPEN drc 3 of 4 items passed``). The layer figures
(``scripts/density_report.py``, 800 um windows):

============================ ======================= ======================= =======================
Layer                        Base                    ECO                     Grade
============================ ======================= ======================= =======================
Activ, global (windows)      36.11% (34.33-37.57%)   36.11% (34.33-37.57%)   36.22% (34.69-37.66%)
Metal1 to Metal5, global     39.75-54.44%            39.75-54.44%            39.90-53.58%
Least window, Metal1 to 5    31.86% (Metal2)         31.86% (Metal2)         30.95% (Metal2)
TopMetal1, global            43.07%                  43.07%                  43.06%
============================ ======================= ======================= =======================

As in release 1.6, the runs of record time the layouts without their fill, whose DEF section the
sign-off's extraction passes over, and the grounded-fill runs stand in. The sign-off leaves out
density (``make density`` apart), the SRAMs' insides, equivalence with ``scan_en`` and
``test_mode`` at 0, and the compare points of the RTL check that rest on random cycles.
``make patch`` was not run in this build.

Pictures
--------

``make pictures`` drew ``doc/routed_layout.png`` (the base's whole die),
``doc/eco_worst_path.png`` (200 by 150 um at (437.72, 1009.06) um on the ECO database's worst
setup path, +0.407 ns, 17 of its 21 cells in the window) and ``doc/grade_160_worst_path.png``
(at (0, 1091.94) um on the grade's, +0.418 ns, an SRAM read path of 3 cells, 1 of them in the
window).
