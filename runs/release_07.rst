Release 1.5
===========

Release 1.5 is commit cc00660: release 1.4's RTL, constraints and floorplan, with the 160 MHz
grade added as a third database (``core_clk`` at 6.25 ns, built from synthesis on by the same
flow in ``build/scsi_engine_160``, with no ECO round). ``runs/speed_01.rst`` gives the trial at
6.25 ns that found no path calling for an RTL change, and the grade's hold margin. The base and
the ECO database are release 1.4's, rebuilt byte for byte. In a clean clone of bdb7cc1, with
``build`` a link to a new, empty folder under ``/var/cache``, on 15 cores, started 2 h 17 min
into the working session::

    make signoff THREADS=8                                                        # 88 min
    # the clone taken to cc00660, which adds the grade's two bench rows to runs/signoff.csv:
    make signoff-160 THREADS=8                                                    # 40 min
    # on that build, at most two whole sign-offs at a time:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    signoff run signoff/scsi_engine_160.toml --release -j 4 --out build/signoff/release_160
    make density THREADS=4; make handoff-all THREADS=4; make pictures; make pictures-fails
    make hold-buffers-160 THREADS=4
    make abstract-trial HANDOFF_DATABASE=160 TRIAL_DIR=build/abstract_trial_160 THREADS=4
    make clock-split THREADS=4

``make signoff`` rebuilt release 1.4's base from commit 4126cdd and release 1.3's from 444e878
(``make release-base``: each one's synthesized netlist, DEF and GDS byte for byte as
``flow/releases.mk`` records them), built the base, the ECO database and the grade, ran the own
checks of the three side by side, then the base's sign-off beside the ECO database's and the
grade's after them. The base's and the ECO database's passed; the grade's failed its ``record``
check alone, since the grade's rows of ``runs/signoff.csv`` lacked the bench's two figures
(``bench_stream_permille``, ``bench_credit_loop_cycles``), which the ``--record --only`` runs
before the start had left out. Commit cc00660 adds those two rows from
``signoff run signoff/scsi_engine_160.toml --record --only bench`` and changes nothing else; the
clone was taken to it, ``make signoff-160`` ran the grade's sign-off again on the same build
(every layout stage up to date, no stage run again), and ``make fill-signoff-timing`` timed the
base and the ECO database with their fill. The ``--release`` runs took 23 (base), 25 (ECO) and
27 minutes (grade), two at a time; ``make density`` ran its three configurations side by side
beside the grade's, and ``make handoff-all`` had first been run on this build while the own
checks ran (4 minutes a database) and again after ``make density``. The base, the ECO database
and the grade of this build have the same bytes at bdb7cc1 and cc00660, since the two commits
differ in that record alone.

Two earlier starts of this release did not finish, and are not the run of record:

- Commit 0946994, started 47 min into the session, ran the three sign-offs side by side. The
  kernel stopped the ECO database's for memory (its main process held 9 GB beside the DRC
  sessions of all three), and the base's failed its frozen check, which refused to compare the
  base with release 1.4's base because the two are the same layout (``frozen.start is the final
  layout itself``). The base is now held to release 1.3's base, as release 1.4 was, and
  ``make signoff`` runs at most two sign-offs at a time.
- Commit 18d507f, started 1 h 58 min in, stopped in its own checks, where two makes side by side
  updated the synthesis stamp together and one lost its temporary file. Only the base's make
  now walks the layout stages there, and every stamp has a temporary file of its own.

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_160: 31 passed; not applicable: rebuilt, levels, faults        (cc00660)
    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults        (--release)
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults    (--release)
    SIGNOFF PASS scsi_engine_160: 31 passed; not applicable: rebuilt, levels, faults    (--release)

The fill's timing by the sign-off's extraction (``--only slack`` on the DEFs that carry the fill
as ground wires)::

    scsi_engine      PASS  slack  39 of 39 items   setup_slack_ns=0.3971 hold_slack_ns=0.11902
    scsi_engine_eco  PASS  slack  39 of 39 items   setup_slack_ns=0.30168 hold_slack_ns=0.11908
    scsi_engine_160  PASS  slack  39 of 39 items   setup_slack_ns=0.33707 hold_slack_ns=0.050083

The base's frozen check holds it to release 1.3's rebuilt base, and the grade's to release 1.4's
(pins and outline pass); the ECO database's holds logic, pins, outline and clock tree to the
base.

The base and the ECO database
-----------------------------

The RTL did not change, so both stay release 1.4's. This build's base has the synthesized
netlist, DEF and GDS of release 1.4's base (``95bad6d4...``, ``50985ae0...``, ``4f1d4c8c...``),
and the ECO database the DEF and GDS of release 1.4's (``0a2ddae2...``, ``a73ab1df...``). Their
sign-off figures are release 1.4's (``runs/release_06.rst``): setup +0.460 and +0.336 ns, hold
+0.118 ns, 48.64 and 50.70 mW.

The 160 MHz grade
-----------------

========================================= ======================== ===============================
Target                                    Bar                      160 MHz grade, 6.25 ns
========================================= ======================== ===============================
``make signoff`` and ``--release``        SIGNOFF PASS             PASS, 31 checks, both modes
Setup at slow with OCV / TNS              at least 0 / 0           +0.356 ns / 0 (func); shift
                                                                   +1.837 ns
Hold, slow / typical / fast               at least +0.030 ns       +0.131 / +0.101 / +0.055 ns
Fill as ground wires, setup / hold        at least 0 / +0.030 ns   +0.337 / +0.050 ns
Port budgets                              65% / 45% of 6.25 ns,    met; least port setup +0.549 ns
                                          50% of 20 ns             (``host1_``), hold +0.054 ns
                                                                   (``xcvr1_``)
Skew, port skew, clock-pin slew           the sign-off's bounds    363 ps; 108 ps (at most
                                                                   500); 55.5 ps (at most 150)
Stream rate, credit loop                  1000, at most 4 cycles   1000, 4
Workload power, typical                   at most 56.8 mW          55.88 mW
Static IR drop, worst rail                at most 3%               0.104% (VDD), 0.054% (VSS)
Density                                   all rules but TM2.c      only TM2.c open
DRC, LVS, antennas                        clean                    clean (862 rules; 158,320
                                                                   instances; strict antenna deck
                                                                   clean)
Pins and outline                          release 1.4's            kept (0 changes each)
LEF without ``ANTENNA`` lines             ``8124b403...``          equal (4,333 lines left out)
Views against flat timing                 within 10 / 25 ps        1.6 / 8.9 ps
Hand-off constraints, plain session       within 2 ps              0.1 ps
Abstract in a chip                        all pins, crossings      747 of 747 pins, 396 + 407
                                                                   crossings
Cells after synthesis                     plan 32,000, limit       34,781 (8.7% over the plan)
                                          96,000
========================================= ======================== ===============================

The insertion delay of ``core_clk`` is 1.728 / 1.117 / 0.769 ns at the slow, typical and fast
corners (``reg_clk``: 0.482 / 0.316 / 0.219 ns). The worst setup path at 6.25 ns is a read of
channel 0's queue table C into ``queue_c_row[30]`` (+0.356 ns), the worst output
``xcvr0_own_id[3]`` (+0.646 ns) and the worst recovery check the engine reset into channel 1's
``nexus_write_en`` (+0.818 ns). The tree has 715 buffers, 2,965 inverters and 1,332 clock gates,
9 to 13 cells from the pin to a register (``flow/clock_split.tcl`` on this run's parasitics).
The grade's figures equal those of its first build in ``runs/speed_01.rst``, whose DEF and GDS
are the same bytes (``e7b15deb...``, ``04fadc83...``).

Against the trial (release 1.4's flow at 6.25 ns), the grade's 0.041 ns hold margin lowered the
least hold slack from +0.131 to +0.055 ns and the power rose from 55.79 to 55.88 mW, with a
netlist of its own (the crossing bound at one period reaches synthesis too).

Density
~~~~~~~

``make density``: the kit's DRC with its density rules found one marker on each of the three
GDS, TM2.c (TopMetal2 at 0% against 25%), each configuration's only pending row::

    OPEN  drc  3 of 4 items passed   fail rule/TM2.c [open: TopMetal2 is the chip's layer, ...]
    SIGNOFF PARTIAL scsi_engine_density (not signed off): 0 passed; open: drc
    SIGNOFF PARTIAL scsi_engine_eco_density (not signed off): 0 passed; open: drc
    SIGNOFF PARTIAL scsi_engine_160_density (not signed off): 0 passed; open: drc

The base's and the ECO database's layer figures are release 1.4's. The grade's
(``scripts/density_report.py``, 800 um windows):

========== ========== ============= =============
Layer      Bounds     Global        Windows
========== ========== ============= =============
Activ      35-55      36.10         34.60-37.61
GatPoly    >=15       22.72         18.97-25.66
Metal1     35-60      44.23         42.10-46.53
Metal2     35-60      39.90         31.96-43.35
Metal3     35-60      40.97         33.03-43.88
Metal4     35-60      45.21         35.01-48.58
Metal5     35-60      53.56         44.69-59.65
TopMetal1  25-70      42.25         40.18-43.71
TopMetal2  25-70      0             0
========== ========== ============= =============

Hold buffers
~~~~~~~~~~~~

``make hold-buffers-160`` on this build: 1,305 hold buffers, none on a path within 0.3 ns of
setup. The trial, at release 1.4's 0.1 ns margin,
had 2,265, none on a path within 0.3 ns of setup either (``runs/speed_01.rst``). The base keeps
release 1.4's 2,303 hold buffers.

Power, pictures and the hand-off
--------------------------------

``make power-breakdown POWER_RUN=build/signoff/full_160`` adds up to the grade's 55.879 mW: the
clock tree's buffers and inverters 14.161 mW, its clock gates 3.681 mW, the registers' clock pins
10.224 mW, the registers' other power 6.129 mW, the logic 3.889 mW, the SRAMs 17.781 mW and
leakage 0.014 mW. The clock group, 28.07 mW, is 0.53 mW under the base's 24.49 mW scaled to
6.25 ns (28.60 mW).

``make handoff-all`` wrote ``build/handoff/manifest.txt`` (commit cc00660, tree clean; excerpt)::

       108745546  4f1d4c8c531593da0838c784e5d66960009de30c2f7cf6b7662ecc0ba69ca9c5  base/scsi_engine.gds
          347174  83b055e24fcd929f48e413ff1347a1439b004fb394f1c469ace2485d974f671d  base/scsi_engine.lef
       108772908  a73ab1dfc325482f14976657ef39c5ae8d02eb99a8c681659970b39ad420b85b  eco/scsi_engine.gds
       110685738  04fadc83311766a6fec06a75a9fd39f31d813eaea298a1ced0790849610b5cdf  160/scsi_engine.gds
          336290  05ad333844ba79774c3e8a6e932cd1128ea9dfdb701866b3f576ab4f000831e6  160/scsi_engine.lef
         7490472  df8ee267764d6c1f96bf5dcc8a69ddec1226a9e558d69013bc68e272ba1e6d8b  160/scsi_engine.v

The base's and the ECO database's views are release 1.4's (2.9 ps against flat timing, 0.1 ps
for the hand-off constraints). The grade's LEF differs from theirs in its 4,333 ``ANTENNA`` lines
alone; without them it has the SHA-256 ``8124b403...``. ``make abstract-trial
HANDOFF_DATABASE=160`` routed all 747 pins in a one-instance chip and joined 396 and 407
TopMetal2 crossings, with no rule or antenna violation.

``make pictures`` drew ``doc/grade_160_worst_path.png`` (200 by 150 um at (350, 870.39) um, on
the grade's worst setup path at 6.25 ns, +0.356 ns, 2 of its 3 cells in the window, most of the
window channel 0's queue table C), and ``doc/routed_layout.png`` and ``doc/eco_worst_path.png``
as release 1.4's pixel for pixel. ``make pictures-fails`` saw the script refuse a window off the
path and a GDS without its Activ fill.

Not checked or left out
-----------------------

As in release 1.4, the runs of record time the layouts without their fill, whose DEF section the
sign-off's extraction passes over, and the grounded-fill runs stand in. The sign-off leaves out
density (``make density`` apart), the SRAMs' insides, equivalence with ``scan_en`` and
``test_mode`` at 0, and the compare points of the RTL check that rest on random cycles.
``make patch`` was not run in this build.
