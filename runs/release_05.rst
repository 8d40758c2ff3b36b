Release 1.3
===========

Release 1.3 is commit 444e878: release 1.2's RTL and floorplan, synthesized with clock gates on
the register enables, with the fill kept off the nets that bind timing, and its ECO database at
7.0 ns. In a clean clone of it, with ``build`` a link to a new, empty folder under
``/var/cache``, on 15 cores, started 1 h 29 min into the working session::

    make signoff THREADS=8                                                        # 131 min
    # then, side by side on that build:
    signoff run signoff/scsi_engine.toml --release -j 4 --out build/signoff/release_base
    signoff run signoff/scsi_engine_eco.toml --release -j 4 --out build/signoff/release_eco
    make density THREADS=4; make handoff-all THREADS=4; make pictures; make pictures-fails

``make signoff`` rebuilt release 1.2's base from the whole tree of commit 8539596
(``make release-base``, its synthesized netlist, DEF and GDS byte for byte as recorded in
``flow/releases.mk``), built release 1.3's base, ran the own checks, then the base's sign-off
beside the ECO round and the ECO database's sign-off, then ``make fill-signoff-timing``.
The two ``--release`` runs took 38 and 36 minutes side by side with ``make density``, which
took 44 minutes for both databases one after the other, then ``make handoff-all`` took
7 minutes and ``make pictures`` and ``make pictures-fails`` under one each. A first start from
commit a60402b, 11 minutes earlier, was stopped in its first minute: ``runs/signoff.csv``
still held release 1.2's figures, which the record check would have failed. The record was
renewed by ``--record --only`` runs on the working build and committed (444e878).

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS scsi_engine: 31 passed; not applicable: rebuilt, levels, faults       (--release)
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults   (--release)

The fill's timing by the sign-off's extraction (``make fill-signoff-timing``, ``--only slack``
on the DEFs that carry the fill as ground wires)::

    scsi_engine      PASS  slack  39 of 39 items   setup_slack_ns=0.51405 hold_slack_ns=0.026198
    scsi_engine_eco  PASS  slack  39 of 39 items   setup_slack_ns=0.34216 hold_slack_ns=0.086479

The base's frozen check holds it to release 1.2's rebuilt base (``pins: 0 changes``,
``outline: 0 changes``); the ECO database's holds logic, pins, outline and clock tree to the base.

============================================ ====================== ======================
Figure                                       Base, 7.3 ns           ECO, 7.0 ns
============================================ ====================== ======================
Setup slack, slow corner, ``func``           +0.583 ns              +0.376 ns
Hold slack, fast corner                      +0.006 ns              +0.077 ns
Setup / hold, fill as ground wires           +0.514 / +0.026 ns     +0.342 / +0.086 ns
Setup TNS                                    0                      0
Instances changed by the ECO round           --                     80 added, 15 resized
                                                                    of 47,292 (0.20%)
Cells after synthesis                        34,575                 34,575
Cell area, utilization                       949,376 um2, 58.8%     949,976 um2
Core                                         2182.08 x 1553.58 um   the same
                                             at (10.08, 11.34)
Gcell edges over capacity, routed            0 (621 over the        0
                                             adjusted capacity,
                                             all with free tracks)
Clock insertion delay, slow / typ / fast     1.850 / 1.178 /        1.850 / 1.178 / 0.796 ns
                                             0.796 ns
Clock skew, port register skew               240 ps, 112 ps         240 ps, 112 ps
Power at typical, workload                   48.220 mW              50.268 mW
Static IR drop, worst rail                   0.10%                  0.11%
Lines and branches covered                   97.7%, 97.0%           97.7%, 97.0%
Mutants caught, all and control              96.7%, 85.0%           96.7%, 85.0%
============================================ ====================== ======================

Against release 1.2 (``release_04``) the workload power fell by 40.2% on both databases
(80.680 to 48.220 mW, and 84.122 to 50.268 mW). The base gained 206 ps of setup and lost 68 ps
of hold in the run of record, and its tree is 0.20 ns longer at the slow corner. With the fill
as ground wires the ECO database kept +0.342 ns against release 1.2's +0.035 ns.

The 34,575 cells after synthesis (44,944 in release 1.2) are 8% above the plan's 32,000 at the
lowest context depth, because the queue manager's two 256-bit tag bitmaps with their search, the
queue of waiting L_Qs and the deframer's queue of ended IUs do not fit the plan's figures (see the
specification, Units). The locked ``cells = 64000`` is twice the plan's figure. The size check
passes against either, so no item is pending for it.

The ECO round read the sign-off's parasitics of the base's DEF with its fill as ground wires,
which start at +0.214 ns at 7.0 ns in the flow's timing. It added 80 cells and resized 15
(0.20% against the 4% allowance), which took the flow's fast-corner hold from +0.027 to
+0.098 ns, filled the database again and ended at +0.247 ns in the flow's extraction with the
fill. Its SRAM step resized no buffer behind an SRAM output (``sram_cells_resized 0``).

Hold at the fast corner
-----------------------

The base's hold slack of +0.006 ns is a write into a queue table. The path runs from channel 1's
register ``queue_c_wdata[61]`` straight to a data pin of its queue C macro, with no cell between,
in the sign-off's fast-corner hold report::

    Startpoint: u_channel1.u_queue_manager.queue_c_wdata[61]$_DFFE_PP_
    Endpoint: u_channel1.u_queue_c.u_macro
       0.7680 ^ u_channel1.u_queue_manager.queue_c_wdata[61]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       0.9135 ^ u_channel1.u_queue_c.u_macro/A_DIN[61] (RM_IHPSG13_1P_256x64_c2_bm_bist)
       0.5026 ^ u_channel1.u_queue_c.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
       0.3683   library hold time
       0.0057   slack (MET)

The SRAM's library hold time at the fast corner, 0.368 ns, is what the path must cover. The
macro's clock comes 0.27 ns before the register's, as the SRAM clock branch runs ahead by design,
and an earlier capture clock eases hold on a write into the macro. The flow's hold repair after
global route left its worst hold slack at +0.085 ns on the estimates
(``after repair: setup WNS 0.618 TNS 0.000, hold WNS 0.085``), and on the routed and filled
wires the flow's own fast-corner timing read +0.027 ns. The repair on the routed wires ran hold
repair only on negative slack, so nothing padded the path, and the sign-off read +0.006 ns. In
this build that repair did not run at all, since the routed setup stood at +0.538 ns against its
0.4 ns margin and no pin was over its slew limit.

The flow now repairs hold on the routed wires whenever it is short of the 0.1 ns margin
(``flow/detail_route.tcl``). The clock record of the next release will give its effect.

Power
-----

``make power-breakdown`` on the two sign-off runs of record, with release 1.2's base beside them
(the tables of release 1.2 are in ``runs/power_01.rst``). The clock tree counts its buffers, its
gates and the registers' clock pins, and the registers' row is the rest of their power.

================================= =============== =============== ===============
Group, mW                         Release 1.2,    Base, 7.3 ns    ECO, 7.0 ns
                                  base
================================= =============== =============== ===============
Clock tree: buffers and inverters 18.604          12.210          12.727
Clock tree: clock gates           0.042           3.166           3.302
Clock tree: registers' clock pins 39.417          8.781           9.150
Registers, the rest               3.746           5.224           5.447
Combinational logic               3.603           3.565           3.718
SRAM macros                       15.253          15.261          15.910
Leakage                           0.014           0.014           0.014
Total                             80.680          48.220          50.268
================================= =============== =============== ===============

The gates cost 3.2 mW of their own and save 30.6 mW at the registers' clock pins and 6.4 mW in
the tree's buffers. The registers' own power grows by 1.5 mW, since without the enable
multiplexers new data reach their D pins whether or not they load.

The FIFOs are now the largest single share (14.7 mW on the base), for accesses whose data are
all used. The shares that a further change could cut, by the breakdown::

    1  clock pins of registers that hold      4.895 mW  1016 of the 2240 registers on a free-running
                                                       clock change their output in fewer than 1%
                                                       of its cycles
    2  upper clock tree behind no gate        3.155 mW
    3  leaf clock buffers behind no gate      2.066 mW
    4  SRAM clocks in cycles without access   0.588 mW

The block draws 40.2 mA on the base (``scripts/feed_currents.py``): 0.101 mA on average and
0.346 mA at most at a ``VDD`` feed point, 0.099 and 0.325 mA at a ``VSS`` point.

The fill
--------

The fill stage kept its fill 1.0 um from the wires of 2,210 nets under 0.6 ns of setup slack at
7.0 ns on the base (117,522 um of wire, 59,223 keep-outs), and of as many nets in the ECO round
(117,517 um).

============ =============================== ===============================
Layer        Base: shapes, share of the die  ECO: shapes, share of the die
============ =============================== ===============================
Metal1       135,695, 17.08%                 135,627, 17.08%
Metal2       121,093, 23.60%                 121,098, 23.59%
Metal3       98,163, 22.28%                  98,132, 22.27%
Metal4       97,738, 25.88%                  97,700, 25.88%
Metal5       142,556, 35.97%                 142,567, 35.97%
TopMetal1    8,607, 23.32%                   8,616, 23.33%
Activ (GDS)  9,283 squares, 90,219 um2       9,262 squares, 90,215 um2
Metal, all   603,852                         603,740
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
Activ      35-55      36.01         34.78-37.54   36.01         34.78-37.54
GatPoly    >=15       22.83         19.12-25.28   22.83         19.12-25.27
Metal1     35-60      44.36         42.22-46.24   44.36         42.22-46.24
Metal2     35-60      40.40         33.06-41.97   40.40         33.06-41.97
Metal3     35-60      41.47         34.80-42.69   41.47         34.80-42.69
Metal4     35-60      45.93         35.60-49.46   45.94         35.60-49.46
Metal5     35-60      53.96         43.89-59.98   53.96         43.89-59.98
TopMetal1  25-70      42.97         41.03-44.54   42.98         41.03-44.58
TopMetal2  25-70      0             0             0             0
========== ========== ============= ============= ============= =============

Against release 1.2 the global density fell by 0.3 points on Metal4, 0.9 on Metal5 and 1.6 on
TopMetal1, where the keep-outs lie, and the least dense Metal2 window rose from 31.9 to 33.1%.

Own checks and view checks
--------------------------

All passed, and each refused its bad input (``refused as it must`` in the log):

================================ ==============================================================
Check                            Result
================================ ==============================================================
Scan shift                       8,928 scan registers in eight chains through the clock gates,
                                 SCAN SHIFT PASS; the 48 spare flops join no chain
No TopMetal2                     no shape on layer 134, any datatype
Utilization                      51.4% at the start, core as at the floorplan; 58.8% final
IR feed points                   396 on 36 VDD straps, 407 on 37 VSS straps
Antennas, stricter deck          no violation, base and ECO database
Fill stage refusals              rules that fill TopMetal2, rules whose spacing to non-fill is
                                 not ``FILL_SPACE``, a critical-net keep-out below it, a period
                                 that is not a number
Timing views against flat        4,368 port slacks, largest gap 2.9 ps (10 ps allowed); the six
                                 minimum periods within 2.5 ps (25 ps allowed) (base, in
                                 ``make signoff``); a fast view with slow delays refused
Hand-off constraints, plain sta  8,784 port slacks, largest gap 0.1 ps (2 ps allowed), no error
                                 or warning (base, in ``make signoff``)
Abstract against release 1.2     SHA-256 without its 4,465 ``ANTENNA`` lines 8124b403...,
                                 release 1.2's; a pin moved by 5 nm refused
Abstract in a chip               747 of 747 pins routed, 396 and 407 TopMetal2 crossings joined,
                                 nothing on TopMetal2 or TopVia2
================================ ==============================================================

Manifest
--------

``make handoff-all`` wrote ``build/handoff/manifest.txt`` (excerpt)::

    commit 444e87818f5c6996145b954077c1d6fc2dd11411
    tree clean

           bytes  sha256                                                            file
       107822912  31ddd16d1b66633e481c6067c07b5a27dd85e57a06ca76a5b2be8c7e7b1e90e8  base/scsi_engine.gds
          343195  f32dd04979af3c2e5ed874c13b8550ac5898375eaa14092cebafbddce7dbd18d  base/scsi_engine.lef
         7197772  f4b83270d8294234c81ea452b499411f5c2e0751108d7e9163dc7f9c0c50ac09  base/scsi_engine.v
       107857440  59d9488c9c45e52ecdc96cc93f2e3e77e913403f5efd3573c3c3ab522ede31f9  eco/scsi_engine.gds
          343048  a649aa1c05c2ad8e55817fbc5984e3d8acdcf8296a17d01f0647a228bd81c13f  eco/scsi_engine.lef
         7203708  25c5ad32c520901df15b5019a2cfbc96822f7340552c38e7ec0575b7e589ec93  eco/scsi_engine.v

The two LEFs differ from each other and from release 1.2's (``9916da0e...``) in their pins'
antenna figures alone, which follow the wires behind the pins. With their ``ANTENNA`` lines left
out (4,465 in the base's, 4,462 in the ECO database's), both have release 1.2's SHA-256,
``8124b403...``, which ``make check-handoff-lef`` requires, so the outline, the pins and the
obstructions are unchanged. The views of both databases agreed with flat timing within 2.9 ps on
4,368 port slacks and within 2.5 ps on the six minimum periods, each corner written and timed
in a session of its own, and the hand-off constraints with the signed-off ones within 0.1 ps on
8,784. No view is committed.

Pictures
--------

``make pictures`` drew ``doc/routed_layout.png`` (the base's whole die) and
``doc/eco_worst_path.png`` (1,600 by 1,200 pixels, 200 by 150 um at (1172.76, 793.22) um, on the
worst setup path at 7.0 ns, +0.376 ns, 21 of its 37 cells in the window) from this build's GDS
and the ECO sign-off's setup report. The script counted 38,780 pixels of the path (at least
9,991) and 6,006 of the Activ fill (at least 1,469), and ``make pictures-fails`` saw it refuse a
window off the path and a GDS without its Activ fill.

Surviving mutants
-----------------

Four mutants survive within the sign-off's bars, and for none of them is there a case at the
ports::

    survivor 15 (all): rtl/scsi_channel.sv:84: u_register_file.enable[0] inverted in 'enable || |enable_delay', in the logic of u_channel0.u_control_gate.enable
    survivor 91 (control): rtl/queue_manager.sv:1081: the case match for 'if (bus_reset_pending) begin' stuck at 0, in the logic of u_channel1.u_queue_manager.reply
    survivor 94 (control): rtl/iu_deframer.sv:595: u_channel1.u_data_path.u_iu_deframer.data_in_done is never reset
    survivor 108 (control): rtl/iu_deframer.sv:212: u_channel0.u_data_path.u_iu_deframer.reply_clear is never reset

Three are those of ``runs/signoff_02.rst`` (14, 91 and 107 there). Mutant 15 only delays a
channel's bus reset after ENABLE by a cycle, a time that the interface leaves unspecified. Mutant
94 drops the reset of the deframer's ``data_in_done``, whose input comes from flops with a reset,
so it is 0 from the first clock edge of every reset, which lasts at least 100 ns with both clocks
running. The sign-off had proved it equivalent before the store was added.

Not checked or left out
-----------------------

The sign-off's runs of record time the layouts without their fill, whose section of the DEF
its extraction passes over; the grounded-fill runs above stand in. The sign-off's notes list
what else it leaves out: density, judged by ``make density`` apart; the SRAMs' insides in DRC and
LVS; equivalence with ``scan_en`` and ``test_mode`` at 0; and 93 of 30,379 compare points of
the RTL check, which rest on 20,000 random cycles. The registers' clocks, clock gates
included, are all proved. ``make patch`` was not run in this build
(``runs/patch_02.rst`` has its runs on release 1.2's base).
