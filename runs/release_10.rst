Release 1.8
===========

Release 1.8 is commit 32b7874: release 1.7's flow and floorplan with the FIFO control's fix of
``runs/fixes_03.rst`` and its bench case on both channels. All three databases were laid out
again from synthesis on, in release 1.7's pins and outline, and the ECO round ran again on the
new base. In a clean clone of 32b7874, with ``build`` a link to a new, empty folder under
``/var/cache``, on 15 cores, started 24 min into the working session::

    make signoff THREADS=8                                                        # 117 min
    # on that build, at most two whole sign-offs at a time:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    signoff run signoff/scsi_engine_160.toml --release -j 4 --out build/signoff/release_160
    make handoff-all THREADS=4
    make pictures density THREADS=4

``make signoff`` rebuilt release 1.7's base from commit e84a832 (``make release-base``, byte for
byte as ``flow/releases.mk`` records it), built the base, the ECO database and the grade, ran
the own checks of the three side by side, then the base's sign-off beside the ECO database's and
the grade's after them, and timed the three with their fill. The base's ``--release`` run went
beside the grade's sign-off, and the ECO database's and the grade's beside each other after it.
The hand-off and the pictures ran after them (see Hand-off).

The sign-off record (``runs/signoff.csv``) had been renewed from the same layouts built in the
working tree (commit eba52d6), whose files had the same bytes as this build's.

The ECO round changed nothing
-----------------------------

The round timed the new base at 7.0 ns with the sign-off's parasitics of its DEF with the fill at
+0.369 ns, above its aim of 0.3 ns, so it resized, moved and added no cell (0 of 52,193). Its
final database, DEF and GDS are the base's byte for byte. The sign-off's frozen check then refuses
to run::

    OPEN  frozen       0 of 1 items passed, 13 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The check stands in a ``tool:`` row of ``signoff/pending``, so the ECO database's ``make signoff``
verdict is SIGNOFF OPEN and its ``--release`` run is not a pass. ``make eco-unchanged`` stands in,
in ``make signoff``::

    eco-unchanged: build/scsi_engine_eco/final.def and final.gds are the base's
    eco-unchanged-fails: refused as it must

Every other check of the ECO database passes at 7.0 ns.

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN scsi_engine_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults        (--release)
    SIGNOFF FAIL scsi_engine_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults  (--release)
    SIGNOFF PASS scsi_engine_160: 31 passed; not applicable: rebuilt, levels, faults    (--release)

The ``--release`` runs took 31, 26 and 28 min. A ``--release`` run leaves nothing open, so the
ECO database's pending frozen check fails there.

The fill's timing by the sign-off's extraction (``--only slack`` on the DEFs that carry the fill
as ground wires)::

    scsi_engine      figures: period_ns=7.3 setup_slack_ns=0.67002 hold_slack_ns=0.1291
    scsi_engine_eco  figures: period_ns=7 setup_slack_ns=0.37002 hold_slack_ns=0.1291
    scsi_engine_160  figures: period_ns=6.25 setup_slack_ns=0.3196 hold_slack_ns=0.054314

The base's and the grade's frozen checks hold them to release 1.7's rebuilt base (pins and
outline, 0 changes each).

Figures
-------

========================================= ===================== ===================== =====================
Target                                    Base, 7.3 ns          ECO, 7.0 ns           160 MHz grade, 6.25 ns
========================================= ===================== ===================== =====================
Setup, slow, with OCV / TNS               +0.719 ns / 0         +0.419 ns / 0         +0.406 ns / 0
Hold, slow / typical / fast               +0.249 / +0.202 /     +0.249 / +0.202 /     +0.188 / +0.118 /
                                          +0.130 ns             +0.130 ns             +0.055 ns
Fill as ground wires, setup / hold        +0.670 / +0.129 ns    +0.370 / +0.129 ns    +0.320 / +0.054 ns
Workload power, typical                   49.19 mW              51.27 mW              56.75 mW
Static IR drop, VDD / VSS                 0.123 / 0.046%        0.128 / 0.048%        0.105 / 0.07%
``core_clk`` insertion, slow / typ / fast 1.927 / 1.239 /       the same              1.783 / 1.145 /
                                          0.848 ns                                    0.779 ns
``reg_clk`` insertion, slow / typ / fast  0.468 / 0.307 /       the same              0.799 / 0.500 /
                                          0.221 ns                                    0.324 ns
Clock skew, slow / port register skew     228 / 105 ps          228 / 105 ps          254 / 141 ps
Clock-pin slew (``clock_slew_ps``)        63 ps                 63 ps                 56 ps
Cells after synthesis                     35,911                35,911                36,176
Placed instances, cell area               52,181, 995,371 um2   the same              50,327, 993,097 um2
Timed / excepted endpoints                47,350 / 6,066        the same              the same
Line / branch coverage                    97.89 / 97.66%        97.89 / 97.55%        97.79 / 97.44%
Mutants caught, all / control             96.7 / 90.0%          the same              the same
========================================= ===================== ===================== =====================

The skew is the spread of the sign-off's clock arrivals at the ``core_clk`` registers at the slow
corner (its ``sta.tsv``), the port register skew the sign-off's own bound check (at most 0.5 ns).

Against release 1.7 (``runs/release_09.rst``) the base has 495 more cells after synthesis and
809 more placed instances, for the six-entry cut queue of each channel. Its setup rose from
+0.662 to +0.719 ns and its power from 48.65 to 49.19 mW. The new placement gave a longer
``core_clk`` tree, 1.927 ns against 1.598 ns at the slow corner, with a narrower spread of its
arrivals, 228 ps against 325 ps. The grade's power, 56.75 mW, is now within its 56.8 mW bar, and
its ``reg_clk`` tree grew from 0.639 to 0.799 ns at the slow corner.

The bench case of commit 5023cd2, which reaches the cut of an IU answered after its bus reset,
came after the release commit. It changes only the bench, and the landing test ran it.

Hashes
------

============================= ==================================================================
File                          SHA-256
============================= ==================================================================
Base ``synth/scsi_engine.v``  ``afca4665c1a611a128bdaa0a125cd023bdc237d590a138fcc9c740731e62a402``
Base ``9_final.def``          ``0f5f48d2edd59553ddb7973b12ce679c8c21faf965faf3e66495af6bec9d58e1``
Base ``9_final.gds``          ``c55d04693b45bd38d35f20f7bdc869b2f65287d52b156242e7238fdb859b3786``
ECO ``final.def``             the base's ``9_final.def``
ECO ``final.gds``             the base's ``9_final.gds``
Grade ``9_final.def``         ``dcfdc925820d340bead44c8532a647ebcd86d232a90646e3bf318db6a4339ec4``
Grade ``9_final.gds``         ``6475b089bd54742f4d134badab7424c46747b3984f2cd3bff6a4c8a09bde69ac``
============================= ==================================================================

``flow/releases.mk`` records the base's three as release 1.8's.
Hand-off
--------

``make handoff-all`` in the release build wrote and checked the base's and the ECO database's
views and stopped at the grade's slow view, where the script that puts the reset arcs into a view
(``scripts/reset_arcs.py``) refused its two models::

    reset_arcs: build/handoff/work/160/scsi_engine_slow_resets.lib differs from build/handoff/work/160/scsi_engine_slow.lib outside the pins core_rst_n reg_rst_n

The second model is written with the reset synchronizers' clock pins at zero latency, and the
script allowed that to change only the clock's shortest tree path. On the grade's new tree a
synchronizer is also ``reg_clk``'s latest sink, so its longest tree path came out 2.8 ps shorter
(0.64538 against 0.64817 ns in the first entry of its rise table). Commit 4b81b61 sets both tree
paths aside from the comparison and holds them apart: the second model's may be shorter than the
first's, never longer. The view keeps the first model's tree paths, as before. With the script of
4b81b61 the base's and the ECO database's views of the release build come out byte for byte as
they were, and the slow models of the grade with their roles swapped are refused (``make
reset-arcs-fails``)::

    reset_arcs: a min clock tree path of scsi_engine_slow.lib is longer than in scsi_engine_slow_resets.lib

``make handoff-all THREADS=4`` then ran whole at 4b81b61 on the same layouts (the working tree's
build, whose GDS have the release's SHA-256) and wrote ``build/handoff/manifest.txt``:

============================================ ============== ============== ==============
Check                                        Base           ECO            Grade
============================================ ============== ============== ==============
Views against flat timing, ports             2.8 ps         2.8 ps         3.4 ps
Views against flat timing, periods           2.6 ps         2.6 ps         2.4 ps
Hand-off constraints, plain session          0.1 ps         0.1 ps         0.1 ps
LEF without ``ANTENNA`` lines                ``8124b403...`` the same      the same
============================================ ============== ============== ==============

The grade's typical view, 44 ps off flat timing in its ``core_clk`` period in release 1.7, is now
1.9 ps off. The least port slacks of the views with the signed-off constraints:

========================== ======================== ======================== ======================== ========================
Ports                      Base, setup, slow        Base, hold, fast         Grade, setup, slow       Grade, hold, fast
========================== ======================== ======================== ======================== ========================
``xcvr0_``                 0.915 ns                 0.179 ns                 0.779 ns                 0.057 ns
``xcvr1_``                 0.770 ns                 0.172 ns                 0.752 ns                 0.071 ns
``host0_``                 1.043 ns                 0.137 ns                 0.683 ns                 0.061 ns
``host1_``                 1.035 ns                 0.167 ns                 0.571 ns                 0.059 ns
``csr_``                   7.291 ns                 0.226 ns                 7.575 ns                 0.195 ns
``scan_in``, ``scan_out``  1.413 ns                 0.214 ns                 1.117 ns                 0.135 ns
``core_rst_n``             6.207 ns                                          5.516 ns
``reg_rst_n``              6.476 ns                                          5.652 ns
========================== ======================== ======================== ======================== ========================

Not checked or left out
-----------------------

``make density`` ran on the release build after the ``--release`` runs. The kit's DRC with its
density rules found one marker on each of the three GDS, TM2.c (TopMetal2 at 0% against 25%),
each configuration's only pending row (``OPEN drc 3 of 4 items passed``). The layer figures
(``scripts/density_report.py``, 800 um windows):

============================ ======================= ======================= =======================
Layer                        Base                    ECO                     Grade
============================ ======================= ======================= =======================
Activ, global (windows)      36.12% (34.74-37.62%)   the base's              36.23% (35.22-37.56%)
Metal1 to Metal5, global     39.91-54.92%            the base's              40.12-53.84%
Least window, Metal1 to 5    31.69% (Metal2)         the base's              34.21% (Metal2)
TopMetal1, global            44.13%                  the base's              43.56%
============================ ======================= ======================= =======================

As in release 1.7, the runs of record time the layouts without their fill, and the grounded-fill
runs stand in. The sign-off leaves out density (``make density`` apart), the SRAMs' insides,
equivalence with ``scan_en`` and ``test_mode`` at 0, and the compare points of the RTL check that
rest on random cycles. The ECO database's frozen check did not run (see above). ``make patch``
was not run in this build.

Pictures
--------

``make pictures`` drew ``doc/routed_layout.png`` (the base's whole die),
``doc/eco_worst_path.png`` (200 by 150 um at (1551.96, 544.72) um on the ECO database's worst
setup path, +0.419 ns, 7 of its 14 cells in the window) and ``doc/grade_160_worst_path.png``
(at (1626.84, 542.4) um on the grade's, +0.406 ns, 7 of its 11 cells in the window).
