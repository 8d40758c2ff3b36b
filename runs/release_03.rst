Release 1.1
===========

Release 1.1 is commit 784b434: release 1.0's RTL (frozen at 0918983), outline, pins,
floorplan and clock tree, with both databases filled. In a clean clone of it, with ``build`` a
link to a new, empty folder under ``/var/cache``, on 15 cores and nothing else running but this
project's runs::

    make signoff THREADS=8                                                        # 101 min
    # then, side by side on that build:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    make density THREADS=4; make handoff-all THREADS=4; make pictures

``make signoff`` ran the own checks, then the base's sign-off beside the ECO round and the ECO
database's sign-off, then ``make fill-signoff-timing``. The runs after it took 22 minutes
each (``--release``), 35 minutes (``make density``, both databases one after the other), 5.5
minutes (``make handoff-all``, after the base's views that ``make signoff`` built) and under a
minute (``make pictures``). ``make place``, ``make fill-timing`` and ``make fill-timing
FILL_TIMING_DATABASE=eco`` then read the same build for the placed and the flow's figures and
changed nothing.

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults         (--release)

The two ``--release`` runs (22 minutes each, side by side) gave the same figures as the runs of
``make signoff``; at a release of over 10,000 cells the sign-off leaves the kit's extra DRC rules
out, which the runs of ``make signoff`` ran and passed. The fill's timing by the sign-off's
extraction (``make fill-signoff-timing``, ``--only slack``
on the DEFs that carry the fill as ground wires)::

    scsi_engine      PASS  slack  39 of 39 items   setup_slack_ns=0.24974 hold_slack_ns=0.058528
    scsi_engine_eco  PASS  slack  39 of 39 items   setup_slack_ns=0.26696 hold_slack_ns=0.058421

============================================ ================== ==================
Figure                                       Base, 7.3 ns       ECO, 7.0 ns
============================================ ================== ==================
Setup slack, slow corner, ``func``           +0.581 ns          +0.426 ns
Hold slack, fast corner                      +0.055 ns          +0.056 ns
Setup / hold, fill as ground wires           +0.250 / +0.059 ns +0.267 / +0.058 ns
Setup TNS                                    0                  0
Instances changed by the ECO round           --                 27 resized of 55,614
Clock insertion delay, slow / typ / fast     1.886 / 1.212 /    1.886 / 1.213 /
                                             0.831 ns           0.831 ns
Port register skew                           143 ps             142 ps
Power at typical, workload                   78.8 mW            82.2 mW
Static IR drop, worst rail                   0.13%              0.14%
Cell area, utilization                       980,048 um2, 59.7% 980,112 um2, 59.7%
Lines and branches covered                   97.5%, 96.6%       97.5%, 96.6%
Mutants caught, all and control              96.7%, 90.0%       96.7%, 90.0%
============================================ ================== ==================

The sign-off of record passes over the fill (``fill_01``), so the base's figures equal release
1.0's. The ECO round read the sign-off's parasitics of the base's DEF with its fill as ground
wires, which start at -0.050 ns (TNS -0.050 ns) at 7.0 ns; it resized 27 cells (0.05% against
the 4% allowance), 7 of which legalisation also moved (the sign-off's frozen check counts
27 resized and 7 moved, 97 nets rerouted, and no change of logic, pins, outline or clock tree),
filled the database again and ended at +0.281 ns in the flow's extraction with the fill. The
ECO's goals check held ``period_ns`` at 7 (at most 7), and both configurations held the locked
outline and the record of ``runs/signoff.csv``.

The fill
--------

The fill stage's reports (``8_fill.fill.rpt``, ``round_1_filled.fill.rpt``) and the GDS stream:

============ ============================= =============================
Layer        Base: shapes, share of the die ECO: shapes, share of the die
============ ============================= =============================
Metal1       132,551, 16.64%               132,547, 16.64%
Metal2       126,753, 22.30%               126,731, 22.29%
Metal3       101,915, 21.12%               102,037, 21.13%
Metal4       99,316, 25.78%                99,362, 25.78%
Metal5       140,704, 35.69%               140,732, 35.69%
TopMetal1    8,896, 24.96%                 8,896, 24.96%
Activ (GDS)  10,507 squares, 93,629 um2    10,478 squares, 93,583 um2
============ ============================= =============================

The stage kept 1.5 um from the wires of 1,640 clock nets and from 3,936 SRAM signal pins. The
GDS of each database has the same SHA-256 as the GDS of the working build, streamed apart from
the same scripts (base ``f3f439c6...``, ECO ``8af94906...``): the stream now writes no timestamps and copies
the cell layouts in a fixed order.

Density
-------

``make density``: the kit's DRC with its density rules, in the configurations of their own::

    OPEN  drc  3 of 4 items passed   fail rule/TM2.c [open: TopMetal2 is the chip's layer, ...]
    SIGNOFF PARTIAL scsi_engine_density (not signed off): 0 passed; open: drc
    OPEN  drc  3 of 4 items passed   fail rule/TM2.c [open: TopMetal2 is the chip's layer, ...]
    SIGNOFF PARTIAL scsi_engine_eco_density (not signed off): 0 passed; open: drc

The kit's density rules found one marker on each GDS, TM2.c (TopMetal2 at 0% against 25%),
the configurations' only pending row; every other density rule passed, the main DRC rules too.

``scripts/density_report.py`` (``build/signoff/density_figures``), windows of 800 um stepped by
400 um; the kit's log gives the same global figures within 0.01 point:

========== ========== ============= ============= ============= =============
Layer      Bounds     Base, global  Base, windows ECO, global   ECO, windows
========== ========== ============= ============= ============= =============
Activ      35-55      36.24         34.45-37.60   36.24         34.45-37.60
GatPoly    >=15       22.54         18.96-25.98   22.54         18.96-25.98
Metal1     35-60      44.17         42.09-46.78   44.17         42.09-46.78
Metal2     35-60      39.34         32.36-43.50   39.33         32.34-43.47
Metal3     35-60      40.77         34.82-44.79   40.78         34.82-44.79
Metal4     35-60      46.16         37.10-48.35   46.16         37.07-48.35
Metal5     35-60      54.28         47.25-59.26   54.27         47.24-59.23
TopMetal1  25-70      44.61         44.31-46.01   44.61         44.31-46.01
TopMetal2  25-70      0             0             0             0
========== ========== ============= ============= ============= =============

Window bounds are 25-65 on Activ and 25-75 on Metal1 to Metal5. The least dense window of
Metal2 to Metal5 is (800, 400) to (1600, 1200) um on both databases.

Own checks and view checks
--------------------------

All passed, and each refused its bad input (``refused as it must`` in the log):

================================ ==============================================================
Check                            Result
================================ ==============================================================
Scan shift                       8,820 of 8,820 scan registers in eight chains, SCAN SHIFT PASS
No TopMetal2                     no shape on layer 134, any datatype
Utilization                      53.0% at the start, core as at the floorplan; 59.7% final
IR feed points                   396 on 36 VDD straps, 407 on 37 VSS straps
Antennas, stricter deck          no violation, base and ECO database
Fill stage refusals              rules that fill TopMetal2, rules whose spacing to non-fill is
                                 not ``FILL_SPACE`` (new)
Timing views against flat        4,368 port slacks a database, largest gap 2.6 ps (10 ps
                                 allowed), none waived, base and ECO database
Hand-off constraints, plain sta  8,784 port slacks a database, largest gap 0.1 ps (2 ps
                                 allowed), no error or warning, base and ECO database
Abstract in a chip               8 of 8 figures, 747 of 747 pins routed, 803 of 803
                                 TopMetal2 crossings joined, outline equal to the die
================================ ==============================================================

Manifest
--------

``make handoff-all`` wrote ``build/handoff/manifest.txt``::

    commit 784b434b82094fb9ea744f4d92e4bab23fc9845b
    tree clean
    
           bytes  sha256                                                            file
       116654492  f3f439c69f494427f2cd0baf090de0bf3ed70dc77431f6e5acb32ba5df76fff6  base/scsi_engine.gds
          326895  1e6d82ceaccabab728fe010c2ae601e9185cf1a01a87cba45da2732d4c8ae987  base/scsi_engine.lef
         8190986  33925e7f4e3a44046d74311d093685a6b97caed558dcc9fa98a9aa27d10a0c34  base/scsi_engine.v
         2353939  b8e17c09dda4b5d5e53d12d20fdd1ccaa66208f0b9e0412152d3ac4c2dcd69ef  base/scsi_engine_slow.lib
        96560646  b14937c042a6f9789c0c6feb1083df5eea9a1c3bc9f9d1f8f7ca3a3828639d2d  base/scsi_engine_slow.spef
            6174  420ab06dea097f10d26d66f1c3cd12cfd1be328d062cc6309444f90dda1076b9  base/scsi_engine_slow.sdc
         2352701  913dfccee51dfc22924c86cb975f529a62ca4758bb792492f2b52c2fb463880a  base/scsi_engine_typ.lib
        96560624  b684513abc1686635dc9e8ef13ed44a5278fa35acd5cfc41bd245d10b844af40  base/scsi_engine_typ.spef
            6171  76d983b8b67bc6c9ffcc6e9135696fd80c1fff37badfbb7cbe5636318bc92dfc  base/scsi_engine_typ.sdc
         2360737  0ca64715a7c808e70f76dda3efd859dd9cdd47bb883b9dfe7a4d8516d61fc59c  base/scsi_engine_fast.lib
        96560632  2b1b84e446836cba844ca0cea181dadfdb8294635b9f59dee9990c1c8c10737f  base/scsi_engine_fast.spef
            6174  bb25155de7166c5a4e2594f516ee2dd0766bcbe308e31ec9a252fba025c38d10  base/scsi_engine_fast.sdc
       116683906  8af949065e57b6e16230cd4a864b5f5574f568e2905bc8c6a8baa844521b91c2  eco/scsi_engine.gds
          326895  1e6d82ceaccabab728fe010c2ae601e9185cf1a01a87cba45da2732d4c8ae987  eco/scsi_engine.lef
         8190986  2375e4950804a6fe520a9fb6db0ccec6baccaa34abd1425d5f994ae210ec7861  eco/scsi_engine.v
         2354088  a3e9e225689c445ff6e8b8da30c39df57ba54ea56cf6a9c9021ab73b1e96096b  eco/scsi_engine_slow.lib
        96578308  e4b6a08a8f043bcc4f15f5e68a8ac28e29ddde63918c4f56ba8356bc6f9a5e24  eco/scsi_engine_slow.spef
            6173  44c0ffc752dbcf5eb6a05e2daa5dfea5f0cbf4b1000d097874bde0663f19aff6  eco/scsi_engine_slow.sdc
         2352494  cc4b7096c7108ee52c48d1e26fee9460082ab36a63d807c7dc96f28ebe4eb83e  eco/scsi_engine_typ.lib
        96578281  0c9adb86bbf19508b9c03a064b66bb742b9829d2a2af70d0e2a36b4773325053  eco/scsi_engine_typ.spef
            6170  83bfb9ea5055aba34d6873a0d27262f21a6e2fd32bb54f0b543650ab813f9be5  eco/scsi_engine_typ.sdc
         2360757  f869c6b67c5be8cc1f72eb6aa30a6e033f3e103b449fc75708e26aeddd167430  eco/scsi_engine_fast.lib
        96578289  e6948abf41f2310fc29c8dee51939f8447981cf8b8f282d2f7445eb82ba18cb7  eco/scsi_engine_fast.spef
            6173  1dc982a5a45cc9164feb08a34b28d66d68e2492becd79e4a000cddd4a25f07d5  eco/scsi_engine_fast.sdc

The GDS grew from 77 to 117 MB with the fill. The LEF is the same for both databases and the
same as release 1.0's, since the fill lies inside the obstructions. The working build, at
1ee78dd with the same flow, wrote the same bytes for every one of these files. No view is
committed.

Pictures
--------

``make pictures`` drew ``doc/routed_layout.png`` (the base's whole die, 1,800 by 1,286 pixels)
and ``doc/eco_worst_path.png`` (1,600 by 1,200 pixels, 200 by 150 um at (1187.68, 794.40) um, on the worst setup path at 7.0 ns, +0.426 ns, 41 cells) from this build's GDS and the ECO sign-off's setup
report.

Not checked or left out
-----------------------

The sign-off's runs of record time the layouts without their fill, whose section of the DEF
its extraction passes over; the grounded-fill runs above stand in. The sign-off's notes list
what else it leaves out: density, judged by ``make density`` apart; the SRAMs' insides in DRC and
LVS; equivalence with ``scan_en`` and ``test_mode`` at 0; and 96 of 30,055 compare points of the
RTL check, which rest on 20,000 random cycles. The hand-off constraint check fails on any
warning of the plain session, not only on a name that matches nothing. The place and route
tool's own flat port timing, with an output delay that has a reference pin, differs from
OpenROAD's by up to 0.15 ns, so the hand-off measures the clock arrival in OpenROAD
(``tools/README.rst``).
