Release 1.2
===========

Release 1.2 is commit 8539596: the RTL with the L_Q store that fixes review finding R15, built
from synthesis on release 1.1's floorplan, pins, outline and clock tree settings, with 504 spare
cells, and its ECO database at 7.0 ns. In a clean clone of it, with ``build`` a link to a new,
empty folder under ``/var/cache``, on 15 cores::

    make signoff THREADS=8                                                        # 133 min
    # then, side by side on that build:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    make density THREADS=4; make handoff-all THREADS=4; make pictures

``make signoff`` rebuilt release 1.1's base from commit 784b434's RTL (``make release-base``,
byte for byte that release's ``9_final.def`` and GDS), built release 1.2's base, ran the own
checks, then the base's sign-off beside the ECO round and the ECO database's sign-off, then
``make fill-signoff-timing``. The two ``--release`` runs took 34 and 33 minutes side by side
with ``make density``, which took 44 minutes for both databases one after the other, then
``make handoff-all`` took 6 minutes and ``make pictures`` under one. The run's last steps,
``make fill-timing`` and ``make fill-cost`` on this build, were stopped before they ended, so the
flow's timing without the fill is not recorded here.

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults       (--release)
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release)

The fill's timing by the sign-off's extraction (``make fill-signoff-timing``, ``--only slack``
on the DEFs that carry the fill as ground wires)::

    scsi_engine      PASS  slack  39 of 39 items   setup_slack_ns=0.29491 hold_slack_ns=0.086424
    scsi_engine_eco  PASS  slack  39 of 39 items   setup_slack_ns=0.034612 hold_slack_ns=0.08648

The base's sign-off now runs the frozen check against release 1.1's base (31 checks); it keeps
release 1.1's pins and outline and counts the rest as new.

============================================ ====================== ======================
Figure                                       Base, 7.3 ns           ECO, 7.0 ns
============================================ ====================== ======================
Setup slack, slow corner, ``func``           +0.377 ns              +0.360 ns
Hold slack, fast corner                      +0.074 ns              +0.074 ns
Setup / hold, fill as ground wires           +0.295 / +0.086 ns     +0.035 / +0.086 ns
Setup TNS                                    0                      0
Instances changed by the ECO round           --                     1 resized of 57,164
Cells after synthesis                        44,944                 44,944
Cell area, utilization                       1,007,075 um2, 60.5%   1,007,077 um2, 60.5%
Clock insertion delay, slow / typ / fast     1.650 / 1.054 /        1.651 / 1.054 / 0.713 ns
                                             0.713 ns
Port register skew                           70 ps                  70 ps
Power at typical, workload                   80.7 mW                84.1 mW
Static IR drop, worst rail                   0.11%                  0.11%
Lines and branches covered                   97.7%, 97.0%           97.7%, 97.0%
Mutants caught, all and control              96.7%, 85.0%           96.7%, 85.0%
============================================ ====================== ======================

Against release 1.1 (``release_03``) the base gained 19 ps of hold and lost 204 ps of setup
in the run of record, and its clock tree is 0.24 ns shorter at the slow corner. The frozen
check counts 42,023 cells added, 41,094 removed, 1,996 resized and 14,626 moved against release
1.1's base, and 95,075 nets rerouted, with the pins and the outline unchanged.

The ECO round read the sign-off's parasitics of the base's DEF with its fill as ground wires,
which start at -0.004 ns at 7.0 ns. It resized one buffer behind an SRAM output
(``rebuffer8873``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``, 0.002% against the 4% allowance),
filled the database again and ended at +0.184 ns in the flow's extraction with the fill.

Layout stages
-------------

Two flow changes came with this release, both for the base's timing with its fill. In the
release's first base the estimates read one path (into ``lq_reply_accept``) 0.8 ns better than
its routed wires did, since the global-route estimate missed a detour. Setup is now repaired
with 0.3 ns in hand on the placement and global-route estimates, and the routing stage extracts
the routed wires and repairs slews and setup up to 0.4 ns before the fill. In this
build the routed base read +0.067 ns, the repair sized cells on two nets, and it read +0.375
ns after (``8_route`` log). The spares went in after detailed placement
(``5_place.spares.rpt``): 24 clusters, 504 cells, 6,445 um2, a register of the chosen units 58
to 139 um on average from its nearest cluster.

The fill
--------

============ =============================== ===============================
Layer        Base: shapes, share of the die  ECO: shapes, share of the die
============ =============================== ===============================
Metal1       129,821, 16.31%                 129,821, 16.31%
Metal2       126,912, 22.06%                 126,891, 22.05%
Metal3       100,807, 20.96%                 100,883, 20.97%
Metal4       99,013, 25.78%                  99,116, 25.80%
Metal5       142,207, 36.41%                 142,217, 36.43%
TopMetal1    8,896, 24.96%                   8,896, 24.96%
Activ (GDS)  9,886 squares, 91,160 um2       9,922 squares, 91,098 um2
============ =============================== ===============================

Density
-------

``make density``: the kit's DRC with its density rules, in the configurations of their own::

    OPEN  drc  3 of 4 items passed   fail rule/TM2.c [open: TopMetal2 is the chip's layer, ...]
    SIGNOFF PARTIAL scsi_engine_density (not signed off): 0 passed; open: drc
    OPEN  drc  3 of 4 items passed   fail rule/TM2.c [open: TopMetal2 is the chip's layer, ...]
    SIGNOFF PARTIAL scsi_engine_eco_density (not signed off): 0 passed; open: drc

The kit's density rules found one marker on each GDS, TM2.c (TopMetal2 at 0% against 25%),
the configurations' only pending row. ``scripts/density_report.py``, windows of 800 um stepped
by 400 um:

========== ========== ============= ============= ============= =============
Layer      Bounds     Base, global  Base, windows ECO, global   ECO, windows
========== ========== ============= ============= ============= =============
Activ      35-55      36.30         34.48-37.54   36.30         34.48-37.54
GatPoly    >=15       22.39         19.07-26.00   22.39         19.07-26.00
Metal1     35-60      44.08         42.13-46.86   44.08         42.13-46.86
Metal2     35-60      39.17         31.86-44.48   39.17         31.84-44.45
Metal3     35-60      40.65         34.71-46.18   40.65         34.74-46.23
Metal4     35-60      46.24         37.26-48.41   46.25         37.30-48.39
Metal5     35-60      54.85         49.39-59.77   54.87         49.44-59.71
TopMetal1  25-70      44.61         44.31-46.01   44.61         44.31-46.01
TopMetal2  25-70      0             0             0             0
========== ========== ============= ============= ============= =============

Own checks and view checks
--------------------------

All passed, and each refused its bad input (``refused as it must`` in the log):

================================ ==============================================================
Check                            Result
================================ ==============================================================
Scan shift                       8,928 scan registers in eight chains, 96 bits back in order in
                                 each, SCAN SHIFT PASS; the 48 spare flops join no chain
No TopMetal2                     no shape on layer 134, any datatype
Utilization                      53.4% at the start, core as at the floorplan; 60.5% final
IR feed points                   396 on 36 VDD straps, 407 on 37 VSS straps
Antennas, stricter deck          no violation, base and ECO database
Fill stage refusals              rules that fill TopMetal2, rules whose spacing to non-fill is
                                 not ``FILL_SPACE``
Timing views against flat        4,368 port slacks, largest gap 1.7 ps (10 ps allowed), none
                                 waived (base, in ``make signoff``)
Hand-off constraints, plain sta  8,784 port slacks, largest gap 0.1 ps (2 ps allowed), no error
                                 or warning (base, in ``make signoff``)
Abstract in a chip               747 of 747 pins routed, 396 and 407 TopMetal2 crossings joined,
                                 outline equal to the die, nothing on TopMetal2 or TopVia2
================================ ==============================================================

Manifest
--------

``make handoff-all`` wrote ``build/handoff/manifest.txt`` (excerpt)::

    commit 85395968a3691448bc5ff06dc6ce91c50360c745
    tree clean

           bytes  sha256                                                            file
       117363562  4f02a83c4a10e6c905e0d6ace3bfb5e2ac179d8f7d3dd841fb344a8116fc5cb1  base/scsi_engine.gds
          321367  9916da0e369feb0606b9eb70592766ecfb36cc14583c55698f157b2c2f4a4b66  base/scsi_engine.lef
         8571071  248f8354d752835809f87f8a4a42b1fc218139c3e27cb832e758c38908cd1e89  base/scsi_engine.v
       117381944  0fa36b47b51db5fa156105768ec67177350e02236b75a09fa40403c7a645ec91  eco/scsi_engine.gds
          321367  9916da0e369feb0606b9eb70592766ecfb36cc14583c55698f157b2c2f4a4b66  eco/scsi_engine.lef
         8571071  0d343ad085b803748f7e3a94ddaced8d78abebc6c07a40a8c9dcc48957032e6d  eco/scsi_engine.v

The LEF is the same for both databases. It is not release 1.1's (``1e6d82ce...``), because the
antenna figures of the pins follow the new wires behind them. With its ``ANTENNA`` lines left
out, both files have the same SHA-256, ``8124b403...``, so the outline, the pins and the
obstructions are unchanged. The views of both databases agreed with flat timing within 1.7 ps
on 4,368 port slacks, and the hand-off constraints with the signed-off ones within 0.1 ps on
8,784. No view is committed.

Pictures
--------

``make pictures`` drew ``doc/routed_layout.png`` (the base's whole die) and
``doc/eco_worst_path.png`` (1,600 by 1,200 pixels, 200 by 150 um at (814.72, 144.24) um, on the
worst setup path at 7.0 ns, +0.360 ns, 32 cells) from this build's GDS and the ECO sign-off's
setup report.

Not checked or left out
-----------------------

The sign-off's runs of record time the layouts without their fill, whose section of the DEF
its extraction passes over; the grounded-fill runs above stand in. The sign-off's notes list
what else it leaves out: density, judged by ``make density`` apart; the SRAMs' insides in DRC and
LVS; equivalence with ``scan_en`` and ``test_mode`` at 0; and the compare points of the RTL
check that rest on random cycles. ``make patch`` was not run in this build (see
``runs/patch_01.rst`` for its runs).
