Release 1.6
===========

Release 1.6 is commit c42b5de: release 1.5's flow and floorplan with the ten RTL fixes of
``runs/fixes_01.rst`` and their bench cases. The fixes were too large for the functional patch
stage, so all three databases were laid out again from synthesis on, in release 1.5's pins and
outline, and the ECO database by a new ECO round on the new base. In a clean clone of c42b5de,
with ``build`` a link to a new, empty folder under ``/var/cache``, on 15 cores, started 2 h 23 min
into the working session, later than the two hours that the flow document asks for::

    make signoff THREADS=8                                                        # 146 min
    # on that build, at most two whole sign-offs at a time:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    signoff run signoff/scsi_engine_160.toml --release -j 4 --out build/signoff/release_160
    make handoff-all pictures density THREADS=4
    make clock-split hold-buffers-160 THREADS=4

``make signoff`` rebuilt release 1.5's base from commit cc00660 (``make release-base``, byte for
byte as ``flow/releases.mk`` records it), built the base, the ECO database and the grade, ran
the own checks of the three side by side, then the base's sign-off beside the ECO database's and
the grade's after them, and timed the three with their fill. The ``--release`` runs went beside
the grade's sign-off and each other, two at a time, and took 41 (base), 38 (ECO) and 36 minutes
(grade).
Before the start, ``runs/signoff.csv`` was renewed from the same layouts built in the working
tree (``--record --only size,placement,routing,slack,exceptions,constrained,power``), since
synthesis now gives 2.7% more cells. Those layouts had the same bytes as this build's.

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

    scsi_engine      PASS  slack  39 of 39 items   setup_slack_ns=0.45063 hold_slack_ns=0.13023
    scsi_engine_eco  PASS  slack  39 of 39 items   setup_slack_ns=0.2877 hold_slack_ns=0.13025
    scsi_engine_160  PASS  slack  39 of 39 items   setup_slack_ns=0.31218 hold_slack_ns=0.039853

The base's and the grade's frozen checks hold them to release 1.5's rebuilt base (pins and
outline, 0 changes each). The ECO database's holds logic, pins, outline and clock tree to the
new base (0 changes each).

Figures
-------

========================================= ===================== ===================== =====================
Target                                    Base, 7.3 ns          ECO, 7.0 ns           160 MHz grade, 6.25 ns
========================================= ===================== ===================== =====================
Setup, slow, with OCV / TNS               +0.505 ns / 0         +0.332 ns / 0         +0.366 ns / 0
Hold, slow / typical / fast               +0.388 / +0.233 /     +0.388 / +0.233 /     +0.054 / +0.055 /
                                          +0.132 ns             +0.132 ns             +0.040 ns
Fill as ground wires, setup / hold        +0.451 / +0.130 ns    +0.288 / +0.130 ns    +0.312 / +0.040 ns
Workload power, typical                   48.96 mW              51.04 mW              56.93 mW
Static IR drop, VDD / VSS                 0.092 / 0.052%        0.096 / 0.054%        0.061 / 0.046%
``core_clk`` insertion, slow / typ / fast 1.831 / 1.161 /       1.830 / 1.160 /       1.794 / 1.147 /
                                          0.783 ns              0.783 ns              0.781 ns
``reg_clk`` insertion, slow / typ / fast  0.544 / 0.343 /       the same              0.513 / 0.332 /
                                          0.235 ns                                    0.233 ns
Clock skew, slow / port register skew     247 / 94 ps           256 / 94 ps           245 / 114 ps
Clock-pin slew, typical                   54 ps                 54 ps                 64 ps
Cells after synthesis                     35,518                35,518                35,597
Placed instances, cell area               51,864, 988,474 um2   51,878, 988,485 um2   51,050, 979,772 um2
Timed / excepted endpoints                46,962 / 6,094        the same              the same
Starting utilization                      51.9%                 51.9%                 51.9%
========================================= ===================== ===================== =====================

The skew is the spread of the sign-off's clock arrivals at the ``core_clk`` registers at the slow
corner (its ``sta.tsv``), the port register skew the sign-off's own bound check (at most 0.5 ns).

The ECO round started from the base, timed at 7.0 ns with the sign-off's parasitics of its DEF
with the fill, at +0.149 ns and resized 7 cells of 51,878 (0.013%, allowance 4%), which took the
flow's own timing to +0.263 ns and the sign-off's to +0.332 ns, +0.288 ns with the fill as ground
wires.

Against release 1.5 (``runs/release_07.rst``) the base's setup rose from +0.460 to +0.505 ns,
hold from +0.118 to +0.132 ns and the power from 48.64 to 48.96 mW (0.7%). The ECO database's
power rose from 50.70 to 51.04 mW (0.7%), so both stay within 2% of release 1.5's figures. The
ECO database's setup with the fill as ground, +0.288 ns, is under the +0.30 ns that release 1.5
set for a rebuilt pair, though above the +0.10 ns of the targets. The grade's power, 56.93 mW,
is 0.13 mW over its 56.8 mW bar, which was taken from release 1.4's base energy a cycle (48.64 mW
x 7.3 / 6.25); release 1.6's base gives 57.19 mW in the same way. ``core_clk``'s insertion
delay grew by 0.176 ns at the slow corner, with 154 more registers on the tree (9,003).

Hashes
------

============================= ==================================================================
File                          SHA-256
============================= ==================================================================
Base ``synth/scsi_engine.v``  ``52a1d109baf43a6deffda94fbaae2c59db0beb13328cb53ae359c1c005a781e4``
Base ``9_final.def``          ``71c85aead4d7e7258dde6ce3df99192248ca0e37180795247f4552a9d5de45bf``
Base ``9_final.gds``          ``4bd38091fe1a42fa1eea9bab6154e75873de08afbcd7e39abdfc764c868854f5``
ECO ``final.def``             ``0589eac38a46fb3478d1ef213e79875476318d31d0fb6ed752c99fa6d466c05b``
ECO ``final.gds``             ``052ba804abb0b0c2bab7a43f6cdb82d5c8611cd3f9e82fe1bcf47e6e3df1675f``
Grade ``9_final.def``         ``c36936ad497330ce7d311b36f83f3857d91424162fa3b19270e75498f1e580ca``
Grade ``9_final.gds``         ``3bc30dda6c7377c4ee707e6a809e66c49a41c20f91ef780a400f3ebac279c039``
============================= ==================================================================

``flow/releases.mk`` records the base's three as release 1.6's.

Hand-off
--------

The base's views match flat timing within 2.8 ps at the ports and 0.1 ps in their minimum
periods, and its hand-off constraints read in a plain session within 0.1 ps. With its
``ANTENNA`` lines left out, the base's LEF has release 1.5's SHA-256 (``8124b403...``), and
``make abstract-trial`` routed all 747 pins in a one-instance chip and joined 396 and 407
TopMetal2 crossings with no rule or antenna violation. The ECO database's and the grade's views
match flat timing within 2.9 and 2.8 ps at the ports and 0.2 and 0.4 ps in their periods, their
constraints within 0.1 ps, and their LEFs without the ``ANTENNA`` lines have the same SHA-256.
``make handoff-all`` wrote ``build/handoff/manifest.txt`` for commit c42b5de. The least port slacks of the base's
views with the signed-off constraints:

========================== ======================== ========================
Ports                      Setup, slow, least       Hold, fast, least
========================== ======================== ========================
``xcvr0_``                 0.830 ns                 0.157 ns
``xcvr1_``                 0.876 ns                 0.179 ns
``host0_``                 0.620 ns                 0.148 ns
``host1_``                 0.654 ns                 0.150 ns
``csr_``                   7.376 ns                 0.163 ns
``scan_in``, ``scan_out``  1.426 ns                 0.180 ns
``core_rst_n``             6.188 ns
``reg_rst_n``              6.464 ns
========================== ======================== ========================

Not checked or left out
-----------------------

``make density`` ran on this build after the hand-off and the pictures. The kit's DRC with its
density rules found one marker on each of the three GDS, TM2.c (TopMetal2 at 0% against 25%),
each configuration's only pending row (``OPEN drc 3 of 4 items passed``). The base's layer
figures (``scripts/density_report.py``, 800 um windows): Activ 36.12% (windows 34.52 to 37.67%),
Metal1 to Metal5 39.47 to 53.41% (least window 30.65%, Metal2), TopMetal1 41.69%. The ECO
database's and the grade's layer figures had not been written when this record was made, and
are not recorded.

As in release 1.5, the runs of record time the layouts without their fill, whose DEF section the
sign-off's extraction passes over, and the grounded-fill runs stand in. The sign-off leaves out
density (``make density`` apart), the SRAMs' insides, equivalence with ``scan_en`` and
``test_mode`` at 0, and the compare points of the RTL check that rest on random cycles.
``make patch`` was not run in this build.

Pictures
--------

``make pictures`` drew ``doc/routed_layout.png`` (the base's whole die),
``doc/eco_worst_path.png`` (200 by 150 um at (817.64, 974.38) um on the ECO database's worst
setup path, +0.332 ns, 11 of its 29 cells in the window) and ``doc/grade_160_worst_path.png``
(at (716.88, 934.64) um on the grade's, +0.366 ns, 7 of its 11 cells in the window).
