Release 1.4
===========

Release 1.4 is commit 4126cdd: release 1.3's RTL, pins and outline, with a clock trunk for
``core_clk`` (a root buffer at the pin and a hub 573 um down the block's centre line, from which
the tree builder builds the tree) and hold repaired on the routed wires whenever it is short of
its 0.1 ns margin. ``runs/clock_01.rst`` gives the delay split, the floor and the trees tried. In
a clean clone of 4126cdd, with ``build`` a link to a new, empty folder under ``/var/cache``, on
15 cores, started 1 h 44 min into the working session::

    make signoff THREADS=8                                                        # 98 min
    # then, side by side on that build:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    make density THREADS=4; make handoff-all THREADS=4; make pictures; make pictures-fails
    make clock-split THREADS=4; make power-breakdown THREADS=2

``make signoff`` rebuilt release 1.3's base from the whole tree of commit 444e878
(``make release-base``: its synthesized netlist, DEF and GDS byte for byte as
``flow/releases.mk`` records them), built release 1.4's base, ran the own checks, then the base's
sign-off beside the ECO round and the ECO database's sign-off, then ``make fill-signoff-timing``.
The two ``--release`` runs took 29 minutes each side by side with ``make density``, which took
32 minutes for both databases one after the other, then ``make handoff-all`` took 4 minutes, and
``make pictures``, ``make pictures-fails``, ``make clock-split`` and ``make power-breakdown``
under two minutes each. Before the start the record of the sign-off's figures
(``runs/signoff.csv``) was renewed by ``--record --only`` runs on the working build, and
release 1.3's base was rebuilt once by ``make release-base`` to check its SHA-256s.

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults       (--release)
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release)

The fill's timing by the sign-off's extraction (``make fill-signoff-timing``, ``--only slack``
on the DEFs that carry the fill as ground wires)::

    scsi_engine      PASS  slack  39 of 39 items   setup_slack_ns=0.3971 hold_slack_ns=0.11902
    scsi_engine_eco  PASS  slack  39 of 39 items   setup_slack_ns=0.30168 hold_slack_ns=0.11908

The base's frozen check holds it to release 1.3's rebuilt base (pins and outline pass); the ECO
database's holds logic, pins, outline and clock tree to the base.

Targets
-------

======================================== ===================== ===================== =====================
Target                                   Bar                   Base, 7.3 ns          ECO, 7.0 ns
======================================== ===================== ===================== =====================
``core_clk`` insertion delay, slow       at most 1.50 ns       1.655 ns (missed)     1.655 ns (missed)
Clock skew / port register skew          at most 240 / 112 ps  219 / 96 ps           219 / 96 ps
Clock-pin slew, typical                  at most 150 ps        52 ps                 52 ps
Hold, slow / typical / fast              at least +0.030 ns    +0.340 / +0.217 /     +0.340 / +0.217 /
                                                               +0.118 ns             +0.118 ns
Setup / hold, fill as ground wires       at least +0.30 /      +0.397 / +0.119 ns    +0.302 / +0.119 ns
                                         +0.030 ns
Setup slack, run of record               at least 0            +0.460 ns             +0.336 ns
Instances changed by the ECO round       at most 4%                                  4 resized of 50,154
                                                                                     (0.008%)
Power at typical, workload               at most 48.22 /       48.64 mW (missed)     50.70 mW (missed)
                                         50.27 mW
Pins and outline against release 1.3     kept                  kept                  kept
LEF without its ``ANTENNA`` lines        8124b403...           equal                 equal
Stream, credit loop                      1000, at most 4       1000, 4               1000, 4
Static IR drop, worst rail               no worse than 0.10 /  0.096%                0.100%
                                         0.11%
Density                                  all rules but TM2.c   only TM2.c open       only TM2.c open
Views against flat timing                within 10 / 25 ps     2.9 / 0.0 ps          2.9 / 0.2 ps
Hand-off constraints, plain session      within 2 ps           0.1 ps                0.1 ps
Abstract in a chip                       all pins, crossings   747 of 747 pins,
                                                               396 + 407 crossings
======================================== ===================== ===================== =====================

Against release 1.3 (``release_05``) the insertion delay fell by 0.195 ns at the slow corner,
0.120 ns at the typical and 0.075 ns at the fast one, the skew by 21 ps and the port register
skew by 16 ps, and the fast-corner hold rose from +0.006 to +0.118 ns. Setup at 7.3 ns fell from
+0.583 to +0.460 ns, and with the fill as ground wires the ECO database has +0.302 ns against
+0.342 ns. Two targets are missed. The insertion delay misses 1.50 ns by 0.155 ns after four
trees (``runs/clock_01.rst``); the floor of this floorplan is 1.10 ns, so 1.50 ns stands as the
bar. The workload power is 0.42 mW (0.9%) over release 1.3's on the base and 0.43 mW on the ECO
database. The inverter pairs of the new tree cost 0.32 mW of it and the routed hold repair's
1,389 cells most of the rest. The three changes tried against it either lengthened the tree and
broke the skew or saved under 0.1 mW (``runs/clock_01.rst``, Power of the kept tree).

The ECO round read the sign-off's parasitics of the base's DEF with its fill as ground wires,
which start at +0.098 ns at 7.0 ns in the flow's timing (release 1.3: +0.214 ns), resized 4 of 50,154 cells (0.008% against the 4% allowance) and ended at +0.346 ns at 7.0 ns in the flow's
extraction with the fill.

The clock
---------

``make clock-split`` on the sign-off's parasitics of each corner:

================================  =========  =========  ============  =========
Stage, mean over 8,849 registers  Slow, 1.3  Slow, 1.4  Typical, 1.4  Fast, 1.4
================================  =========  =========  ============  =========
Trunk                             0.309 ns   0.150 ns   0.093 ns      0.062 ns
Levels above the gate             1.138 ns   1.128 ns   0.727 ns      0.498 ns
Clock gate                        0.150 ns   0.150 ns   0.097 ns      0.066 ns
Cells behind the gate             0.100 ns   0.142 ns   0.088 ns      0.059 ns
Leaf                              0.153 ns   0.086 ns   0.055 ns      0.037 ns
Insertion delay                   1.850 ns   1.655 ns   1.059 ns      0.721 ns
================================  =========  =========  ============  =========

The trunk is the root alone, since the SRAM branch taps the root's net beside the hub. A level of
inverters takes 0.07 to 0.09 ns where a level of buffers took 0.15 ns, so release 1.4's registers
sit up to 14 cells below the pin and still see the clock 0.195 ns earlier. Against release 1.3:

==================================  ========================  ========================
Tree of core_clk                    Release 1.3               Release 1.4
==================================  ========================  ========================
Insertion delay, slow / typ / fast  1.850 / 1.178 / 0.796 ns  1.655 / 1.059 / 0.721 ns
Cells from the pin to a register    10 or 11                  10 to 14
Buffers and inverters               2,212 and 0               621 and 2,979
Clock gates                         1,332                     1,332
Skew, port register skew            240 ps, 112 ps            219 ps, 96 ps
Clock group power, typical          24.16 mW                  24.49 mW
==================================  ========================  ========================

``make power-breakdown`` on the base's sign-off run adds up to the sign-off's 48.635 mW:

================================= =============== ===============
Group, mW                         Release 1.3     Release 1.4
================================= =============== ===============
Clock tree: buffers and inverters 12.210          12.543
Clock tree: clock gates           3.166           3.157
Clock tree: registers' clock pins 8.781           8.786
Registers, the rest               5.224           5.218
Combinational logic               3.565           3.658
SRAM macros                       15.261          15.260
Leakage                           0.014           0.014
Total                             48.220          48.635
================================= =============== ===============

The clock group grew by 0.33 mW, in the tree's cells alone, and the logic by 0.09 mW, where the
routed hold repair's buffers stand.

Hold at the fast corner
-----------------------

The routed stage found +0.058 ns of hold on the extracted wires, under its 0.1 ns margin, and
repaired it (``routed_hold_wns_ns 0.058``, 1,389 hold buffers, 2,805 nets routed again). The
sign-off's least hold slack is +0.118 ns at the fast corner, against release 1.3's +0.006 ns.

Own checks and view checks
--------------------------

All passed, and each refused its bad input (``refused as it must`` in the log). The scan shift
passed all eight chains (``SCAN SHIFT PASS``), the starting utilization was 51.4% (59.3% final),
the IR feed points were 396 on 36 ``VDD`` straps and 407 on 37 ``VSS`` straps, the stricter
antenna deck found nothing on either GDS, the base's timing views agreed with flat timing within
2.9 ps on 4,368 port slacks and exactly on the six minimum periods, and the hand-off constraints
within 0.1 ps on 8,784. The abstract without its 4,540 ``ANTENNA`` lines has release 1.3's
SHA-256 (``8124b403...``), and in a one-instance chip all 747 pins were routed and 396 and 407
TopMetal2 crossings joined.

Density and fill
----------------

``make density``: the kit's DRC with its density rules found one marker on each GDS, TM2.c
(TopMetal2 at 0% against 25%), the configurations' only pending row::

    OPEN  drc  3 of 4 items passed   fail rule/TM2.c [open: TopMetal2 is the chip's layer, ...]
    SIGNOFF PARTIAL scsi_engine_density (not signed off): 0 passed; open: drc
    SIGNOFF PARTIAL scsi_engine_eco_density (not signed off): 0 passed; open: drc

========== ========== ============= ============= ============= =============
Layer      Bounds     Base, global  Base, windows ECO, global   ECO, windows
========== ========== ============= ============= ============= =============
Activ      35-55      36.02         34.83-37.49   36.02         34.83-37.49
GatPoly    >=15       22.68         18.95-25.08   22.68         18.95-25.08
Metal1     35-60      44.29         42.08-46.18   44.29         42.08-46.18
Metal2     35-60      40.17         32.96-41.80   40.18         32.96-41.80
Metal3     35-60      41.47         34.85-42.76   41.51         34.85-42.76
Metal4     35-60      46.25         36.18-49.63   46.35         36.17-49.63
Metal5     35-60      54.59         45.70-59.36   54.64         45.72-59.39
TopMetal1  25-70      43.45         42.42-44.32   43.60         42.90-44.32
TopMetal2  25-70      0             0             0             0
========== ========== ============= ============= ============= =============

Manifest and pictures
---------------------

``make handoff-all`` wrote ``build/handoff/manifest.txt`` (excerpt)::

    commit 4126cdddbf7bb54c2077e0b7e99dee47e7fe60bd
    tree clean

           bytes  sha256                                                            file
       108745546  4f1d4c8c531593da0838c784e5d66960009de30c2f7cf6b7662ecc0ba69ca9c5  base/scsi_engine.gds
          347174  83b055e24fcd929f48e413ff1347a1439b004fb394f1c469ace2485d974f671d  base/scsi_engine.lef
         7516115  e2878ad9b7c880e57f86a68675cdb55527ef84b6efae24143409441ab74db362  base/scsi_engine.v
       108772908  a73ab1dfc325482f14976657ef39c5ae8d02eb99a8c681659970b39ad420b85b  eco/scsi_engine.gds
          347174  83b055e24fcd929f48e413ff1347a1439b004fb394f1c469ace2485d974f671d  eco/scsi_engine.lef
         7516115  ffc305ee00187574273a1ebd8198057dcd204657f75aebce3aa0d18a948256e3  eco/scsi_engine.v

Both LEFs are the same file this time (``83b055e2...``), against release 1.3's ``f32dd049...``
(base) and ``a649aa1c...`` (ECO database). Without their 4,540 ``ANTENNA`` lines they have the
SHA-256 of release 1.3's, ``8124b403...``. The ECO database's views agreed with flat timing
within 2.9 ps on 4,368 port slacks and within 0.2 ps on the six minimum periods, and its
hand-off constraints with the signed-off ones within 0.1 ps on 8,784.

``make pictures`` drew ``doc/routed_layout.png`` and ``doc/eco_worst_path.png`` (200 by 150 um
at (1409.36, 317.52) um, on the worst setup path at 7.0 ns, +0.336 ns, 15 of its 18 cells in the
window) from this build's GDS and the ECO sign-off's setup report, and ``make pictures-fails``
saw the script refuse a window off the path and a GDS without its Activ fill.

Not checked or left out
-----------------------

As in release 1.3, the runs of record time the layouts without their fill, whose DEF section the
sign-off's extraction passes over, and the grounded-fill runs stand in. The sign-off leaves out
density (``make density`` apart), the SRAMs' insides, equivalence with ``scan_en`` and
``test_mode`` at 0, and the compare points of the RTL check that rest on random cycles.
``make patch`` was not run in this build.
