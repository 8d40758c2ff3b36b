First placement of the RTL
==========================

This run took the RTL through synthesis, floorplan, scan insertion, power grid, global and
detailed placement, and judged it at placement. It decided two things for the flow: setup
repair runs before the clock tree, and the Metal5 straps stand over the macros only.

The RTL is that of ``rtl/files.f`` in the working tree, which was still being written, so
these figures are those of the RTL as it stood and not of a frozen netlist. An earlier
state of the list named 15 of the 25 files, and synthesis of it stopped at
``rtl/scsi_channel.sv:170``, where ``channel_data_path`` was not found.

What ran
--------

``make place check-floorplan check-floorplan-fails equivalence`` from an empty build
folder took 38 s at 8 threads, synthesis and the equivalence proof included. The early
sign-off run takes another 50 s.

Figures
-------

==================================== =====================================
Figure                               Value
==================================== =====================================
Cells after synthesis                40,638 (8,444 registers, 25 clock gates)
Area after synthesis                 1,750,054 um2, of which 1,043,127 in macros
Die                                  2174.24 x 1554.68 um (1.40 : 1)
Core                                 2154.24 x 1534.68 um, 406 rows
Utilization at the start             52.9 %
Utilization after placement          59.4 %
South band, north band               340.6 um, 205.0 um
Scan chains                          7 x 1195 registers on core_clk, 79 on reg_clk
WNS / TNS at 7.3 ns                  -0.397 / -0.397 ns (1 endpoint)
WNS / TNS at 7.0 ns                  -0.688 / -7.511 ns (82 endpoints)
Worst hold                           -0.690 ns, into the SRAM data inputs
Global route                         no edge over its full capacity; 996 edges
                                     over the adjusted capacity by 2278 tracks
Channel 1 mouth, west and east       697 and 519 crossings of 384 adjusted
                                     tracks (571 without adjustment)
Floorplan and scan check             95 passed, 0 failed
Equivalence with the RTL             proved (scan_en held at 0)
==================================== =====================================

Timing is at the slow corner with ideal clocks, 5 % derates and 3 % setup uncertainty, and
wires estimated from the placement. The core is the synthesized area at 53 %, so
(707,190 + 1,043,127) / 0.53 = 3,302,484 um2, rounded to whole rows and sites.

Setup repair at placement
-------------------------

Placed with design repair alone, an earlier state of the same RTL (41,757 cells) missed
7.3 ns by 5.6 ns. The paths were sound, but their gates drove long wires with slews of
up to 1.9 ns, under the library's limit, so design repair left them. Setup repair with
ideal clocks now follows design repair in ``flow/detail_place.tcl``:

====================================== ========== ==========
Netlist of 41,757 cells                WNS 7.3 ns TNS 7.3 ns
====================================== ========== ==========
Design repair only                     -5.623     -1316.4
Design and setup repair                -0.403     -0.413
====================================== ========== ==========

The placed netlist is still proved equal to the RTL after the rebuilt cones.

Failing paths
-------------

At 7.3 ns one path fails. It starts at the clock of queue table A and reads ``A_DOUT[39]``
(5.30 ns at the slow corner), goes through the A/B read select, and ends at
``u_channel0.u_queue_manager.queue_ab_row[39]``::

    5.295  5.295 v u_channel0.u_queue_a.u_macro/A_DOUT[39]
    0.688  6.420 ^ remap12485/Y (sg13g2_a21oi_2)
    0.065  7.126 v remap11968/Y (sg13g2_nor2_2)
                -0.397   slack (VIOLATED)

At 7.0 ns the same family fails from queue tables A, B and C of both channels (down to
-0.21 ns), with ``u_iu_deframer.word_valid`` to ``u_fifo_control.in_used[6]`` at -0.18 ns.
The planned 0.7 ns advance of the SRAM clocks is not in these figures, because the
clocks are ideal here. It covers the read paths at 7.3 ns but leaves the select at 7.0 ns
short. The RTL selects between tables A and B ahead of the capture flop, while the plan
captures each table's read data straight from the pins and selects behind the flops.

The hold misses are the SRAM inputs (``queue_ab_wdata`` into ``DIN``), as planned. They
are for the tree and the delay cells of the next stage.

Channel mouths
--------------

The mouth figure counts the horizontal route guides on Metal3 and Metal5 that cross the
spine side of a channel. About 700 cross the west mouth of channel 1, where the plan
expected about 150 nets to leave after the read select. The guides include the table
pins' own nets and wires that pass through the channel, and the RTL does not yet place
the select in the channel. The global router still found room everywhere, so this is a
watch item for the routed layout.

Power grid
----------

The plan put Metal5 straps over the bands and spine as well. Metal5 runs parallel to the
Metal1 rails, so a strap there joins no rail, and the grid builder could not keep the via
stacks from TopMetal1 to the rails beside such a strap. The rails are now fed by a via
stack at every TopMetal1 strap of their net, 60 um apart, and Metal5 straps (4 um every 20 um)
stand over the twelve macros only, where they join the SRAMs' Metal4 supply pins to
TopMetal1. A 4 um halo on the pin side of each macro keeps the nearest rail clear of it.

Not checked
-----------

* The early sign-off run fails ``sdc`` with the current ``signoff/scsi_engine.toml``:
  the scan ports have delays in ``func`` and the other ports in ``shift`` with no
  budget given there. With budgets added for those modes it passes (PARTIAL).
* Clock tree, routing, hold repair, IR drop and the fast corner were not run.
* The scan chains are traced by ``scripts/check_floorplan.tcl`` only. No shift
  simulation was run.
