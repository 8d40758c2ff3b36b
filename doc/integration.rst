Integration notes
=================

These notes are for the chip team that places ``scsi_engine`` in the host
adapter. The ports and registers are in the interface description, and the
inside of the block in the specification.

Views
-----

``make handoff`` builds the views of the base database (timed at 7.3 ns) into
``build/handoff/base/``, and ``make handoff HANDOFF_DATABASE=eco`` those of the
ECO database (timed at 7.0 ns) into ``build/handoff/eco/``. ``make handoff-all``
builds both, runs the checks below on each, and writes
``build/handoff/manifest.txt`` with the size and SHA-256 checksum of every view
and the commit they were built from (with a note if the tree held changes).
The record of release 1.3 (run ``release_05``) lists each file of that build.
The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) and ``fast``
(1.32 V, -40 C, and -55 C for the SRAMs).

============================= =========================================================
View                          Content
============================= =========================================================
``scsi_engine.gds``           Layout, cells and SRAM macros merged, with the fill
``scsi_engine.lef``           Abstract: outline, pins, and obstructions up to TopMetal1
``scsi_engine_<corner>.lib``  Timing views at the slow, typical and fast corners
``scsi_engine.v``             Final netlist, with scan, without fill cells
``scsi_engine_<corner>.spef`` Parasitics, with the fill
``scsi_engine_<corner>.sdc``  Constraints of both modes, as signed off, for one corner
============================= =========================================================

Each timing view is written in a session with only its own corner loaded, in
functional mode, and without the ports' driving cell, which the model would
otherwise add to every arc from an input. The kit's extraction rules hold a
single, nominal model. The three SPEF files carry the same extraction, each
with its corner's capacitance unit: 1.12 pF at ``slow``, 1 pF at ``typ`` and
0.88 pF at ``fast``, the scale at which the sign-off times the slow and fast
corners. Vias carry the technology's resistance per cut. The crossings
between ``core_clk`` and ``reg_clk`` lie inside the block and need nothing at
the chip.

The views and every figure here come from the cell Liberty of the place and
route platform (revision 0.1.3), which the sign-off reads too. The kit's own
copy in ``libs.ref`` is a later revision (0.1.4) with other tables, so a chip
that times the block with it will read figures that differ from these.

Constraints
-----------

The port delays count from the mean clock arrival at the block's registers
(see Port timing below). The sign-off measures that arrival on the layout, so
the hand-off constraints hold it as figures instead, one file a corner, and
need nothing outside themselves. Each file sets its database's period and
marks the clocks as propagated. ``SIGNOFF_MODE`` selects the mode, ``func``
unless set to ``shift`` before the file is read. A block-level session in
OpenSTA reads, for the slow corner of the ECO database:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib     ;# and each SRAM's slow view
   read_verilog scsi_engine.v
   link_design scsi_engine
   read_spef scsi_engine_slow.spef
   read_sdc scsi_engine_slow.sdc

The figures are those of the register that the sign-off takes as the
reference of each clock, the one nearest the mean arrival. Its late arrival
adds to the ``-max`` delays and its early arrival to the ``-min`` delays, as
the sign-off counts them. They are measured on the filled layout, the same in
both modes, and read (ns, early / late, run ``release_05``):

============ ======== =================== =================== ===================
Clock        Database Slow                Typical             Fast
============ ======== =================== =================== ===================
``core_clk`` Base     1.8088 / 1.9992     1.1507 / 1.2719     0.7756 / 0.8572
``core_clk`` ECO      1.8088 / 1.9992     1.1507 / 1.2719     0.7756 / 0.8572
``reg_clk``  Both     0.6342 / 0.7009     0.3967 / 0.4385     0.2570 / 0.2840
============ ======== =================== =================== ===================

In release 1.1 the fill's capacitance put them about 60 ps later at the slow
corner than the unfilled layout of release 1.0.

``make check-handoff-sdc`` proves the files. For each corner and mode, ``sta``
reads only the hand-off netlist, parasitics and constraints with the corner's
Liberty, and any error or warning fails it, a name that matches nothing among
them. Its worst setup and hold slack through each port bit must match, within
2 ps, what OpenROAD reads with the signed-off constraints and the sign-off's
own reference register. The figures carry 0.05 ps of rounding and both
sessions run OpenSTA, so the 2 ps leave room only for the order of floating
point sums.

On both databases the two sessions agree within 0.1 ps at every corner, in
both modes (1,456 port slacks a corner in ``func`` and 1,472 in ``shift``,
run ``release_05``):

========== ============== ============== ==============
Database   Slow           Typical        Fast
========== ============== ============== ==============
Base       0.1 ps         0.1 ps         0.1 ps
ECO        0.1 ps         0.1 ps         0.1 ps
========== ============== ============== ==============

Views against flat timing
-------------------------

``make check-views`` compares each view with the flat layout. At every corner
it takes the worst setup and hold slack through each port bit twice, once from
the final netlist with its parasitics and once from the view in a
one-instance top, both with the ideal clock at the ports, and the two must
agree within 10 ps.

The reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` up to
their synchronizers. The model writer subtracts the clock tree's latency from
every setup arc, which that bound leaves out, so the plain view read 0.23 to
0.63 ns more slack at ``core_rst_n`` and ``reg_rst_n`` than the layout has. The
hand-off therefore writes a second model in the same session, with the clock
pins of the four synchronizer flops at zero latency, and takes the arcs of the
two resets from it (``scripts/reset_arcs.py``). These arcs hold the data path
and the setup or recovery time alone, which is what the chip's
``set_max_delay -ignore_clock_latency`` bound needs at the block's pins. Note
that they do not suit a reset timed against a clock at the chip. The script
fails if the two models differ anywhere else than the reset pins and the
shortest clock tree path, which the zero latency lowers.

With these arcs, the views of both databases agree with flat timing within
2.9 ps on all 4,368 port slacks, the resets included, and the check waives
nothing (run ``release_05``). Each corner's view is written and timed in a
session with that corner alone, and the check also compares each clock's
minimum period in the view with flat timing (within 25 ps; 2.5 ps at most in
release 1.3), so a fast view that carried slow delays would fail it. The resets' setup and recovery slack against the
7.0 ns bound, flat and in the view, with the fill, is the same on both
databases:

============== ============== ============== ==============
Port           Slow           Typical        Fast
============== ============== ============== ==============
``core_rst_n`` 6.278 ns       6.547 ns       6.708 ns
``reg_rst_n``  6.509 ns       6.701 ns       6.803 ns
============== ============== ============== ==============

Largest gap between view and flat timing, over every port:

========== ============== ============== ==============
Database   Slow           Typical        Fast
========== ============== ============== ==============
Base       2.9 ps         2.0 ps         1.3 ps
ECO        2.9 ps         2.0 ps         1.3 ps
========== ============== ============== ==============

Clocks and resets
-----------------

``core_clk`` enters at the centre of the north edge and is shared with the
host bridge, whose flops should be balanced to the block's insertion delay.
``reg_clk`` enters on the west edge and has no fixed phase to ``core_clk``. In
scan shift both run at 40 ns. The mean insertion delay from each clock pin to
the block's registers, as the sign-off measures it (run ``release_05``), is:

============ ========== ========== ========== ==========
Clock        Database   Slow       Typical    Fast
============ ========== ========== ========== ==========
``core_clk`` Both       1.850 ns   1.178 ns   0.796 ns
``reg_clk``  Both       0.639 ns   0.402 ns   0.261 ns
============ ========== ========== ========== ==========

Release 1.2's tree was 0.20 ns shorter at the slow corner (1.650 ns for
``core_clk``), since the clock gates now stand between the tree and most
registers, so a host bridge balanced to it must be balanced again.

The sign-off's runs of record time the layout without its fill (see Fill and
antennas), so these are the unfilled layout's; the constraints above hold the
arrivals with the fill. In the flow's clock report of release 1.3's base, with
the fill, the register arrivals spread from 1.81 to 2.03 ns at the slow corner
(mean 1.904 ns) and from 0.76 to 0.88 ns at the fast one (mean 0.817 ns). The
SRAM clock pins are fed 0.83 ns earlier at the slow corner, which the chip
does not see at the ports.

Both resets are asserted low, asynchronous, and must be held low for at least
200 ns with both clocks running. At power-up both must be asserted together.
A core reset reaches the engine about 100 ns after its pin falls, because the
register side is told first (see the specification's section on resets).
After a core reset each enabled channel resets its SCSI bus before it takes a
command.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.

================== ======= ======================================================
Ports              Edge    Budget outside the block, of the clock's period
================== ======= ======================================================
``xcvr0_``,        South   65% in and out; the transceiver's DT capture and deskew
``xcvr1_``                 sit at the die edge
``host0_``,        North   45% in and out
``host1_``
``csr_``           West    50% of ``reg_clk``
``scan_in``,       West    50% of the 40 ns shift clock
``scan_out``
================== ======= ======================================================

Every port is driven and loaded as by an ``sg13g2_buf_4`` with 15 fF.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD``, ``VSS``), which run
north to south. TopMetal2 is free for the chip. The static IR drop within the
block is held to 3% of the supply per rail, fed at the assumed crossings of
the chip's TopMetal2 straps, every 150 um, with our TopMetal1 straps. The
first feed line is the south core edge (11.34 um in the block's
coordinates), and the straps cross 36 ``VDD`` and 37 ``VSS`` straps of the
block, at 396 and 407 points. Since the drops of the levels add, the chip's
own grid must keep its share of the budget on top of that.

In the workload run at the typical corner (48.2 mW on the base, run
``release_05``), the block draws 40.2 mA. Each ``VDD`` feed point carries
0.101 mA on average and 0.346 mA at most, each ``VSS`` point 0.099 mA on
average and 0.325 mA at most (``scripts/feed_currents.py`` on the sign-off's
static IR analysis), and the drop within the block is 0.10% on ``VDD`` and
0.05% on ``VSS``. The ECO database draws 50.3 mW (41.9 mA) at 7.0 ns, with
0.106 and 0.361 mA at the ``VDD`` points and a drop of 0.11%. The feed lines
of the southmost row overlap the block's straps by only 3.2 um, where they join
by a via of three cuts instead of nine.

Fill and antennas
-----------------

Both databases are handed over filled: the GDS holds the block's fill, and the
SPEF of the views reads it, so the chip's fill stops at the block's outline.
The fill is the last layout stage of each database (``flow/fill.tcl``, after
routing for the base and after the ECO round for the ECO database), and the
GDS stream adds the Activ fill (``flow/stream_gds.py``).

============ =============================================== ====================================
Layer        Fill                                            Spacing kept
============ =============================================== ====================================
Metal1 to 5  Squares of 5, 3, 2 and 1 um and 5 x 1 um strips 0.5 um to every other shape of the
             along the layer's routing direction, on the     layer (signal and supply wires, pins,
             kit's fill datatype (22)                        cell and SRAM obstructions), 1.5 um
                                                             to clock wires and SRAM signal pins,
                                                             1.0 um beside, above and below the
                                                             wires of nets under 0.6 ns of setup
                                                             slack at 7.0 ns, 0.5 um between
                                                             shapes, 1.0 um inside the outline
TopMetal1    Squares of 10 and 5 um, datatype 22             3.5 um to the straps and pins, 3.0 um
                                                             between shapes and inside the outline
Activ        Squares of 5 down to 1 um, datatype 22, only    1.1 um to every cell's and SRAM's
             where no cell or SRAM stands (the die's         drawn extent, 0.6 um between squares,
             margin, the SRAM halos)                         0.5 um inside the outline
GatPoly      None: the cells alone give 22.5%, over the
             kit's 15%
TopMetal2    None: the chip's layer, as TopVia2 is
============ =============================================== ====================================

The fill floats. It joins no net, so it needs no via, leaves the supply grid
as it was drawn, and loads each wire less than fill tied to a supply would.
The 0.5 um to other shapes is over twice the kit's 0.18 to 0.21 um metal spacing, and
the 1.5 um to clock wires and SRAM pins keeps the clock tree's insertion delay
and skew, and the SRAMs' setup and hold, close to the unfilled layout's; with
0.6 and 2.0 um Metal2 stayed below its 35% minimum (run ``fill_01``).

The chip's fill may come up to the outline on every layer. The block's own
fill keeps inside it by more than the kit's fill spacing, but the block's pins
reach the outline, so the chip's fill keeps its own spacing to drawn shapes
from the outline itself: 0.42 um on Metal1 to Metal5 and on
Activ, 3.0 um on TopMetal1. Over the block, TopMetal2 and its fill are the
chip's, and the chip's TopMetal2 must bring that layer to its 25% minimum.

Densities of each database's GDS by ``scripts/density_report.py``, with
windows of 800 um stepped by 400 um, in the release run (``release_05``):

========== =========== ============== ============== ====================
Layer      Bounds      Base           ECO            Least window, base
========== =========== ============== ============== ====================
Activ      35 to 55%   36.01%         36.01%         34.78%
GatPoly    15% or more 22.83%         22.83%         19.12%
Metal1     35 to 60%   44.36%         44.36%         42.22%
Metal2     35 to 60%   40.40%         40.40%         33.06%
Metal3     35 to 60%   41.47%         41.47%         34.80%
Metal4     35 to 60%   45.93%         45.94%         35.60%
Metal5     35 to 60%   53.96%         53.96%         43.89%
TopMetal1  25 to 70%   42.97%         42.98%         41.03%
TopMetal2  25 to 70%   0              0              0
========== =========== ============== ============== ====================

The windows' bounds are 25 to 65% on Activ and 25 to 75% on Metal1 to Metal5;
the densest window is Metal5's, at 60.0%. The least dense windows of Metal2 to
Metal5 are the one in the middle of the die (800 to 1,600 um by 400 to
1,200 um), over the spine between the macro columns, whose routing leaves the
fill least room.

Activ reaches 36.0% against the kit's 35% minimum with its fill in the die's
margin and the SRAM halos alone, because the rows are full of cells and no
fill may lie over a cell.

The kit's density rules pass on both GDS but for TopMetal2's minimum (TM2.c),
which is the chip's (``make density``, with configurations of their own whose
pending row holds that rule alone). A block that must not draw TopMetal2
cannot meet it, and the chip's TopMetal2 brings the layer up. The sign-off's
configurations of record leave the density rules out and stay at SIGNOFF PASS.

The sign-off's extraction passes over the DEF's fill section, so its runs of
record time each database without its fill. The same extraction does count
fill drawn as wires of a ground net, and ``make fill-signoff-timing`` times a
DEF that carries the fill so (``flow/fill_as_ground.tcl``). Grounded fill loads
each wire at least as much as floating fill does, as the sign-off counts
coupling to ground. The ECO round repairs against those parasitics. That
second DEF serves parasitics and timing alone, and the layout checks judge the
DEF and GDS of record. The database of record cannot carry its fill as ground
wires, because the sign-off's placement check then fails on the Metal1 wires
over 6,651 cells and its GDS check wants the wires on the drawing datatype,
where they would no longer be fill (``runs/fill_01.rst``). The flow's
extraction, which writes the views' SPEF, reads the fill section as it stands
(``make fill-timing``). Its model of the floating fill was not compared with a
field solver.

=============================================== ==================== ====================
Setup at the slow corner / hold at the fast one  Base at 7.3 ns       ECO at 7.0 ns
=============================================== ==================== ====================
Sign-off, runs of record (fill passed over)     +0.583 / +0.006 ns   +0.376 / +0.077 ns
Sign-off, fill as ground wires                  +0.514 / +0.026 ns   +0.342 / +0.086 ns
Flow's extraction, with the fill                +0.505 / +0.027 ns   +0.247 / +0.097 ns
=============================================== ==================== ====================

All from run ``release_05``. The chip's timing of the block should read the
views' SPEF, which holds the fill. In release 1.1 the fill cost the base 177
ps of setup in the flow's extraction and 331 ps by the sign-off's with the
fill grounded (``make fill-cost``, run ``fill_02``). Since release 1.3 the
fill keeps 1.0 um from the wires of every net under 0.6 ns of slack at
7.0 ns, on their layer and the layers above and below (``runs/fill_03.rst``),
so it costs the base 33 ps in the flow's extraction (+0.538 ns routed,
+0.505 ns filled) and 69 ps grounded.

In the abstract, every input that the block reads carries its gate area (the
six unread register-port bits join nothing inside) and every output its
diffusion area, so the chip's router can judge antenna ratios on the wires it
brings to the block. Within the block, the kit's antenna deck in a stricter
form, which counts a protection diode only at the metal levels that already
join it, finds no violation in the base and the ECO database
(``make antenna-strict``, ``make antenna-strict-eco``).

The abstract in a chip
----------------------

``make abstract-trial`` places the base's LEF in a one-instance chip 120 um
larger on every side, puts one chip pin on the die edge facing each of the
747 signal pins, on the pin's layer, and lets the router join them on Metal2
to Metal5. TopMetal2 straps 6 um wide run east to west over the block on the
eleven feed lines, and the grid generator joins them to the block's
TopMetal1 pins. In run ``release_05`` every signal pin was reached with no
design rule or antenna violation, all 396 ``VDD`` and 407 ``VSS`` crossings
got a via, no obstruction of the abstract lies on TopMetal2 or TopVia2, and
the outline is the die, 2202.08 by 1573.58 um from the origin
(run ``abstract_trial_01`` gives the pin table). The pins stand on the die
edge as the floorplan places them:

================================= ====== ======== =====
Ports                             Edge   Layer    Pins
================================= ====== ======== =====
``xcvr0_``, ``xcvr1_``            South  Metal2   246
``host0_``, ``host1_``,           North  Metal2   402
``core_clk``, ``core_rst_n``
``csr_``, ``reg_clk``,            West   Metal3   99
``reg_rst_n``, scan and test
================================= ====== ======== =====

Test
----

Eight scan chains with mux-D flops, seven on ``core_clk`` and one on
``reg_clk``. ``scan_en`` at 1 shifts, and it also opens every clock gate
through the gate's test enable, so the chains shift through the gated
registers as through the others. ``test_mode`` at 1 bypasses the reset
synchronizers. In functional operation both are 0.

Release 1.6
-----------

Release 1.6 fixes ten faults of the RTL, so a few rules at the ports change, and all three
databases are laid out again from synthesis on, in release 1.5's pins and outline. The rules
below are stated in full in the interface description; this list is what a transceiver or host
bridge that was built to release 1.5 must check.

- A reselecting target's offset, period and width are at the pins 6 to 8 cycles after
  ``resel``, before its first REQ.
- The engine sends a TRANSFER IN only while fewer than four earlier TRANSFER IN bursts wait to
  start on the read stream, so a host that holds the read stream sees the TRANSFER IN messages
  stop after a few (Completion stream).
- The last ACK of an IU, given while no other REQ is outstanding, waits until the inbound FIFO
  has room for the largest offset in use less 5 words. With a target of offset 255 in use, a
  connection therefore ends only once the host has drained the read stream to 6 words (Flow
  control in DATA IN).
- A target that stays in DATA IN after a write's L_Q must wait until the engine has answered
  that L_Q before it sends more words, and an earlier word is a protocol error. A target that
  changes to DATA OUT right after the write's L_Q is not affected.
- An overrun at offset 0 is a protocol error, raised no sooner than 33 cycles after
  ``sel_done`` or ``resel``.
- From a bus reset or protocol error until every task has completed with 04h, the channel takes
  no NEW TASK but does take an ABORT. A NEW TASK whose admission had begun when the reset came
  gets its ACCEPTED and then completes with 04h, and is never sent.
- An ABORT of a task whose command is framed and waits for the bus stops the command, unless the
  engine raises ``arb_start`` for it within four cycles of taking the ABORT.

The interface description now also states rules that the block always had: ``bus_free`` stays 1
for at least 4 cycles before a reselection, ``bus_reset_in`` stays 1 for at least 4 cycles, the
first REQ of a phase comes at least one cycle after the phase lines change, the host still
supplies the rest of a TRANSFER OUT burst that a bus reset cut, and COMPLETE can come before the
last words of the task's TRANSFER IN bursts.

The sign-off holds the new layouts to release 1.5's pins and outline, so the die, the pin shapes
and their order are unchanged. With its ``ANTENNA`` lines left out the base's LEF still has the
SHA-256 ``8124b403...``, while its antenna figures follow the new wires, so a chip reads the new
LEF. The figures that a chip sees moved as follows (run ``release_08`` against ``release_07``):

============================================ ======================== ========================
Figure                                       Release 1.5              Release 1.6
============================================ ======================== ========================
``core_clk`` insertion, slow / typ / fast    1.655 / 1.059 / 0.721 ns 1.831 / 1.161 / 0.783 ns
``reg_clk`` insertion, slow / typ / fast     0.520 / 0.333 / 0.230 ns 0.544 / 0.343 / 0.235 ns
Port register skew, slow                     96 ps                    94 ps
Instances of the base                        50,142                   51,864
Power at typical, workload, base at 7.3 ns   48.6 mW                  49.0 mW
Power at typical, workload, ECO at 7.0 ns    50.7 mW                  51.0 mW
Static IR drop, worst rail                   0.10%                    0.10%
============================================ ======================== ========================

A host bridge that shares ``core_clk`` and was balanced against release 1.5's tree must be
balanced again, by 0.176 ns at the slow corner, 0.102 ns at the typical and 0.062 ns at the fast
one. The least port slacks of the base's views are in ``runs/release_08.rst``, and every port
meets its budget at every corner.

Release 1.7
-----------

Release 1.7 mends one fault of the RTL. An ABORT of a task that waited in the selection queue at
a place past the ring's wrap sent ABORT TASK to the task's target once the bus was free, and with
a target that did not answer, the engine reset the bus and ended every task of the channel with
04h. Such a task now ends with 08h and nothing on the bus, as the interface description (ABORT
TASK) always stated, so no rule at the ports changes and a transceiver or host bridge built to
release 1.6 needs no change for it.

All three databases are laid out again from synthesis on, in release 1.6's pins and outline,
which the sign-off's frozen check holds, so the die, the pin shapes and their order are
unchanged. With its ``ANTENNA`` lines left out the base's LEF still has the SHA-256
``8124b403...``. The figures that a chip sees moved as follows (run ``release_09`` against
``release_08``):

============================================ ======================== ========================
Figure                                       Release 1.6              Release 1.7
============================================ ======================== ========================
``core_clk`` insertion, slow / typ / fast    1.831 / 1.161 / 0.783 ns 1.598 / 1.020 / 0.693 ns
``reg_clk`` insertion, slow / typ / fast     0.544 / 0.343 / 0.235 ns 0.484 / 0.316 / 0.225 ns
Port register skew, slow                     94 ps                    114 ps
Instances of the base                        51,864                   51,372
Power at typical, workload, base at 7.3 ns   49.0 mW                  48.6 mW
Power at typical, workload, ECO at 7.0 ns    51.0 mW                  50.7 mW
Static IR drop, worst rail                   0.10%                    0.16%
============================================ ======================== ========================

A host bridge that shares ``core_clk`` and was balanced against release 1.6's tree must be
balanced again, 0.233 ns earlier at the slow corner, 0.141 ns at the typical and 0.090 ns at the
fast one. The least port slacks of the base's views with the signed-off constraints, and every
port meets its budget at every corner:

========================== ======================== ========================
Ports                      Setup, slow, least       Hold, fast, least
========================== ======================== ========================
``xcvr0_``                 1.007 ns                 0.152 ns
``xcvr1_``                 0.894 ns                 0.146 ns
``host0_``                 0.924 ns                 0.140 ns
``host1_``                 0.671 ns                 0.174 ns
``csr_``                   7.500 ns                 0.212 ns
``scan_in``, ``scan_out``  1.073 ns                 0.186 ns
``core_rst_n``             6.165 ns
``reg_rst_n``              6.501 ns
========================== ======================== ========================

The 160 MHz grade's mean insertion delays in release 1.7 are 1.780 / 1.140 / 0.777 ns for
``core_clk`` and 0.639 / 0.399 / 0.259 ns for ``reg_clk`` (slow, typical, fast), so a host
bridge that runs with the grade is balanced to those. The grade's typical view gives ``core_clk``
a minimum period of 3.674 ns, 44 ps above flat timing's 3.630 ns and over the view check's 25 ps.
The figure errs on the long side, and its port arcs match flat timing within 1.8 ps
(``runs/release_09.rst``).

Release 1.8
-----------

Release 1.8 mends one fault of the RTL. While the host held the read stream, a second read IU cut
by a bus reset overwrote the cut point of the first in the inbound FIFO, so the first burst
carried the second IU's words and the second burst the next task's, and the read stream stalled.
Each cut burst now carries its own IU's words and then zero words, as the interface description
(Completion stream) always stated, so no rule at the ports changes and a transceiver or host
bridge built to release 1.7 needs no change for it.

All three databases are laid out again from synthesis on, in release 1.7's pins and outline,
which the sign-off's frozen check holds, so the die, the pin shapes and their order are
unchanged. The ECO round at 7.0 ns found the new base above its aim and changed nothing, so the
ECO database is the base itself, timed at 7.0 ns. The figures that a chip sees moved as follows
(run ``release_10`` against ``release_09``):

============================================ ======================== ========================
Figure                                       Release 1.7              Release 1.8
============================================ ======================== ========================
``core_clk`` insertion, slow / typ / fast    1.598 / 1.020 / 0.693 ns 1.927 / 1.239 / 0.848 ns
``reg_clk`` insertion, slow / typ / fast     0.484 / 0.316 / 0.225 ns 0.468 / 0.307 / 0.221 ns
Port register skew, slow                     114 ps                   105 ps
Instances of the base                        51,372                   52,181
Power at typical, workload, base at 7.3 ns   48.6 mW                  49.2 mW
Power at typical, workload, ECO at 7.0 ns    50.7 mW                  51.3 mW
Static IR drop, worst rail                   0.16%                    0.13%
============================================ ======================== ========================

A host bridge that shares ``core_clk`` and was balanced against release 1.7's tree must be
balanced again, 0.329 ns later at the slow corner, 0.219 ns at the typical and 0.155 ns at the
fast one. With its ``ANTENNA`` lines left out the LEF of every database still has the SHA-256
``8124b403...``. The least port slacks of the base's views with the signed-off constraints, and
every port meets its budget at every corner:

========================== ======================== ========================
Ports                      Setup, slow, least       Hold, fast, least
========================== ======================== ========================
``xcvr0_``                 0.915 ns                 0.179 ns
``xcvr1_``                 0.770 ns                 0.172 ns
``host0_``                 1.043 ns                 0.137 ns
``host1_``                 1.035 ns                 0.167 ns
``csr_``                   7.291 ns                 0.226 ns
``scan_in``, ``scan_out``  1.413 ns                 0.214 ns
``core_rst_n``             6.207 ns
``reg_rst_n``              6.476 ns
========================== ======================== ========================

The 160 MHz grade's mean insertion delays in release 1.8 are 1.783 / 1.145 / 0.779 ns for
``core_clk`` and 0.799 / 0.500 / 0.324 ns for ``reg_clk`` (slow, typical, fast). Its views now
match flat timing within 3.4 ps at the ports and 2.4 ps in the clock periods
(``runs/release_10.rst``).

160 MHz grade
-------------

Release 1.5 adds a third database of the same block, for a chip that runs the host bridge and
the engine at 160 MHz: ``core_clk`` at 6.25 ns, with ``reg_clk`` at 20 ns as before. It is built
by the same flow from the same RTL (``make route-160``) and has no ECO round. Its pins and outline
are release 1.4's, which the sign-off's frozen check holds, so it drops into the same slot of the
chip; its abstract without the ``ANTENNA`` lines has the SHA-256 ``8124b403...`` as the other
databases' have, while its antenna figures differ, so a chip reads the grade's own LEF. Its views
are written and checked as the others' are (``make handoff HANDOFF_DATABASE=160``), into
``build/handoff/160``, with constraints at 6.25 ns.

The mean insertion delay from each clock pin to the grade's registers, as the sign-off measures
it (run ``release_10``):

============ ========== ========== ==========
Clock        Slow       Typical    Fast
============ ========== ========== ==========
``core_clk`` 1.783 ns   1.145 ns   0.779 ns
``reg_clk``  0.799 ns   0.500 ns   0.324 ns
============ ========== ========== ==========

The grade's tree is its own, so a host bridge that shares ``core_clk`` is balanced to these
figures, not to the base's (1.927 / 1.239 / 0.848 ns).

The least port slacks of the grade's views with its signed-off constraints, beside the base's
at 7.3 ns (run ``release_10``):

========================== ================================ ================================
Ports                      Setup, slow, least (base to 160) Hold, fast, least (base to 160)
========================== ================================ ================================
``xcvr0_``                 0.915 to 0.779 ns                0.179 to 0.057 ns
``xcvr1_``                 0.770 to 0.752 ns                0.172 to 0.071 ns
``host0_``                 1.043 to 0.683 ns                0.137 to 0.061 ns
``host1_``                 1.035 to 0.571 ns                0.167 to 0.059 ns
``csr_``                   7.291 to 7.575 ns                0.226 to 0.195 ns
``scan_in``, ``scan_out``  1.413 to 1.117 ns (shift ports   0.214 to 0.135 ns
                           in the functional session)
``core_rst_n``             6.207 to 5.516 ns
``reg_rst_n``              6.476 to 5.652 ns
========================== ================================ ================================

Every port meets its budget at every corner. Hold at the fast corner is lower on every group's
least port than in the base, since the grade repairs hold to 0.041 ns instead of 0.1 ns; the
least is +0.057 ns (``xcvr0_``). The budgets are the same shares of the period, so the chip's
own share is smaller in time: 4.06 ns outside the block for the transceiver ports (65%) and
2.81 ns for the host ports (45%), against 4.75 and 3.29 ns at 7.3 ns.

Crossings and resets are bounded in delay to one ``core_clk`` period, 6.25 ns, in place of
7.0 ns, so that a crossing's data is taken at most one edge after it settles and the
synchronizers' cycle counts hold as at the slower periods; the constraints give the same reason. The bound lies inside
the block, so the chip keeps its reset and clock wiring as for the base. Scan shift keeps its
40 ns clock and the 7.0 ns bound.

What the chip does differently for the grade:

- Balance the host bridge to the grade's insertion delay above.
- Read the grade's own views: its Liberty and constraints time ``core_clk`` at 6.25 ns.
- Budget the port paths to the grade's shares of 6.25 ns.
- Plan the supply for 56.7 mW at typical in the workload (the base: 49.2 mW), 47.3 mA: 0.119 mA
  on average and 0.392 mA at most at each of the 396 ``VDD`` feed points (0.116 and 0.384 mA at
  the 407 ``VSS`` points), with a static drop within the block of 0.10% on ``VDD`` and 0.07% on
  ``VSS`` (``scripts/feed_currents.py`` on the grade's sign-off, run ``release_10``).

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL, so nothing changes at the ports. The clock tree of
``core_clk`` now starts from a trunk: a root buffer at the pin drives a wire 573 um down the
block's centre line to a hub, and the tree below the hub takes inverter pairs as well as
buffers. The registers see the clock about 0.2 ns earlier at the slow corner, and the hold
repair on the routed wires took the least hold slack from +0.006 to +0.118 ns. The sign-off
holds the block to release 1.3's pins and outline (its frozen check), so the die, the pin
shapes and their order are unchanged, and the abstract differs from release 1.3's only in its
pins' antenna figures. With its ``ANTENNA`` lines left out, the LEF of each database still has
the SHA-256 ``8124b403...``, which ``make check-handoff-lef`` checks; the whole files change
from ``f32dd049...`` (base) and ``a649aa1c...`` (ECO database) to ``83b055e2...``, the same for
both, so a chip must read the new LEF for its antenna check.

The figures that a chip sees moved as follows (run ``release_06`` against ``release_05``):

============================================ ======================== ========================
Figure                                       Release 1.3              Release 1.4
============================================ ======================== ========================
``core_clk`` insertion, slow / typ / fast    1.850 / 1.178 / 0.796 ns 1.655 / 1.059 / 0.721 ns
``core_clk`` insertion, ECO database         1.850 / 1.178 / 0.796 ns 1.655 / 1.059 / 0.721 ns
``reg_clk`` insertion, slow / typ / fast     0.639 / 0.402 / 0.261 ns 0.520 / 0.333 / 0.230 ns
Clock skew, port register skew               240 ps, 112 ps           219 ps, 96 ps
Instances of the base                        47,280                   50,142
Cell area                                    949,376 um2              968,835 um2
Power at typical, workload, base at 7.3 ns   48.2 mW                  48.6 mW
Power at typical, workload, ECO at 7.0 ns    50.3 mW                  50.7 mW
Static IR drop, worst rail                   0.10%                    0.10%
============================================ ======================== ========================

The insertion delays are the sign-off's mean clock arrival at the block's registers. A host
bridge that shares ``core_clk`` and was balanced against release 1.3's tree must be balanced
again, by 0.195 ns at the slow corner, 0.120 ns at the typical and 0.075 ns at the fast one.
``reg_clk``'s tree is built from the same settings and is 0.12 ns shorter at the slow corner.

The least port slacks of the base's views, with the signed-off constraints, moved as below:

========================== ================================ ================================
Ports                      Setup, slow, least (1.3 to 1.4)  Hold, fast, least (1.3 to 1.4)
========================== ================================ ================================
``xcvr0_``                 0.960 to 1.006 ns                0.086 to 0.127 ns
``xcvr1_``                 1.070 to 0.992 ns                0.078 to 0.124 ns
``host0_``                 0.753 to 0.923 ns                0.090 to 0.144 ns
``host1_``                 1.083 to 0.937 ns                0.088 to 0.135 ns
``csr_``                   7.286 to 7.199 ns                0.200 to 0.217 ns
``scan_in``, ``scan_out``  1.570 to 1.556 ns (shift ports   0.132 to 0.164 ns
                           in the functional session)
``core_rst_n``             6.248 to 6.167 ns
``reg_rst_n``              6.470 to 6.478 ns
========================== ================================ ================================

Every port still meets its budget at every corner, and hold at the fast corner rose on every
group's least port, since the routed hold repair now pads paths to 0.1 ns.

Release 1.3
-----------

Release 1.3 keeps release 1.2's RTL, so nothing changes at the ports.
Synthesis now puts clock gates on the registers' enables, which cuts the
workload's power by two fifths, and the fill keeps off the nets that bind
timing. The sign-off holds the block to release 1.2's pins and outline (its
frozen check), so the die, the pin shapes and their order are unchanged, and
the abstract differs from release 1.2's only in its pins' antenna figures,
which follow the new wires behind them. With its ``ANTENNA`` lines left out,
the LEF of each database has release 1.2's SHA-256 (``8124b403...``), which
``make check-handoff-lef`` checks; the whole files change from ``9916da0e...``
to ``f32dd049...`` (base) and ``a649aa1c...`` (ECO database), so a chip must
read the new LEF for its antenna check.

The figures that a chip sees moved as follows (run ``release_05`` against
``release_04``):

============================================ ======================== ========================
Figure                                       Release 1.2              Release 1.3
============================================ ======================== ========================
Instances of the base                        57,164, 504 of them      47,292, 504 of them
                                             spares                   spares
Cell area                                    1,007,100 um2            949,376 um2
Power at typical, workload, base at 7.3 ns   80.7 mW                  48.2 mW
Power at typical, workload, ECO at 7.0 ns    84.1 mW                  50.3 mW
Supply current at typical, base              67.2 mA                  40.2 mA
Current of a ``VDD`` feed point, mean / most 0.170 / 0.389 mA         0.101 / 0.346 mA
Current of a ``VSS`` feed point, mean / most 0.165 / 0.384 mA         0.099 / 0.325 mA
Static IR drop, ``VDD`` / ``VSS``            0.11% / 0.05%            0.10% / 0.05%
``core_clk`` insertion, slow / typ / fast    1.650 / 1.054 / 0.713 ns 1.850 / 1.178 / 0.796 ns
``core_clk`` insertion, ECO database         1.651 / 1.054 / 0.713 ns 1.850 / 1.178 / 0.796 ns
``reg_clk`` insertion, slow / typ / fast     0.574 / 0.363 / 0.241 ns 0.639 / 0.402 / 0.261 ns
============================================ ======================== ========================

The insertion delays are the sign-off's mean clock arrival at the block's
registers. They grew by 0.20 ns at the slow corner (0.12 ns at the typical and
0.08 ns at the fast one), because the clock gates, and behind most of them a
leaf buffer, now stand between the tree and the registers. A host bridge that
shares ``core_clk`` and was balanced against release 1.2's tree must be
balanced again. The registers' arrivals also spread wider: the sign-off's
clock skew is 240 ps against 157 ps, and its port register skew 112 ps
against 70 ps, within its bounds.

The least port slacks of the base's views, with the signed-off constraints,
moved as below:

========================== ================================ ================================
Ports                      Setup, slow, least (1.2 to 1.3)  Hold, fast, least (1.2 to 1.3)
========================== ================================ ================================
``xcvr0_``                 1.025 to 0.960 ns                0.108 to 0.086 ns
``xcvr1_``                 0.941 to 1.070 ns                0.127 to 0.078 ns
``host0_``                 0.929 to 0.753 ns                0.085 to 0.090 ns
``host1_``                 0.788 to 1.083 ns                0.100 to 0.088 ns
``csr_``                   7.211 to 7.286 ns                0.141 to 0.200 ns
``scan_in``, ``scan_out``  1.028 to 1.570 ns (shift ports   0.142 to 0.132 ns
                           in the functional session)
``core_rst_n``             6.095 to 6.248 ns
``reg_rst_n``              6.482 to 6.470 ns
========================== ================================ ================================

Every port still meets its budget at every corner. Hold at the fast corner fell by 49 ps at
most on a group's least port (``xcvr1_``), and single ports moved by up to 0.89 ns of setup
and 0.20 ns of hold (``host0_cmd_data[44]``), since the layout was built again from the new
netlist.

Release 1.2
-----------

Release 1.2 fixes the overflow of the L_Q queue at offsets above 51 (review
finding R15). Release 1.1 raised a protocol error and reset the bus when a
target sent a run of short IUs at such an offset while the host held the
completion stream. Release 1.2 takes every word that the target sends within
any offset from 1 to 255, loses no L_Q and acknowledges every word by the end
of the connection, whatever the host does with its streams. The interface
description (Flow control in DATA IN) gives the new rules. A chip sees one
further change at the ports: the engine raises a protocol error if a target
sends more L_Qs between a write's L_Q and its data IU than the engine can take
meanwhile, which no target that keeps the protocol does.

The fix could not go in as a metal and placement patch of release 1.1's
layout (run ``patch_01``), so release 1.2 is built again from synthesis on
release 1.1's floorplan, pins, outline and clock tree settings. The sign-off
holds it to release 1.1's pins and outline (its frozen check), so the die,
the pin shapes and their order are unchanged. The abstract differs from
release 1.1's only in its pins' antenna figures, since the wires behind the
pins are new: with its ``ANTENNA`` lines left out, the LEF has the SHA-256 of
release 1.1's (``8124b403...``), while the whole file changes from
``1e6d82ce...`` to ``9916da0e...``. A chip must read the new LEF for its
antenna check.

Every cell, net and wire of the block is new, on every layer from Metal1 to
TopMetal1: the change list is the whole layout. The figures that a chip sees
moved as follows (run ``release_04`` against ``release_03``):

============================= ====================== ======================
Figure                        Release 1.1            Release 1.2
============================= ====================== ======================
Instances of the base         55,614                 57,164, 504 of them
                                                     spares
Cell area                     980,048 um2            1,007,100 um2
Power at typical, workload    78.8 mW                80.7 mW
============================= ====================== ======================

The least port slacks of the base's views, with the signed-off constraints,
moved as below. Setup grew on the transceiver and host ports and fell on the
register and scan ports, which keep far more. Hold at the fast corner fell by
42 ps at most (``host0_``):

========================== ================================ ================================
Ports                      Setup, slow, least (1.1 to 1.2)  Hold, fast, least (1.1 to 1.2)
========================== ================================ ================================
``xcvr0_``                 0.750 to 1.025 ns                0.126 to 0.108 ns
``xcvr1_``                 0.463 to 0.941 ns                0.113 to 0.127 ns
``host0_``                 0.724 to 0.929 ns                0.127 to 0.085 ns
``host1_``                 0.774 to 0.788 ns                0.113 to 0.100 ns
``csr_``                   7.373 to 7.211 ns                0.176 to 0.141 ns
``scan_in``, ``scan_out``  1.497 to 1.028 ns (shift ports   0.156 to 0.142 ns
                           in the functional session)
``core_rst_n``             5.765 to 6.095 ns
``reg_rst_n``              6.402 to 6.482 ns
========================== ================================ ================================

Spare cells
~~~~~~~~~~~

For later metal-only fixes the base carries 24 clusters of spare cells, 504
cells with 6,445 um2 in all, named ``spare_<cluster>_<cell>``. Each cluster
holds 21 cells:

========================== ====== =====================================================
Cell                       Count  Use
========================== ====== =====================================================
``sg13g2_inv_1``           2      Inversions
``sg13g2_buf_2``           1      A buffer for a long new wire
``sg13g2_nand2_1``         2      The gates that the synthesized logic uses most
``sg13g2_nor2_1``          2
``sg13g2_a21oi_1``         1
``sg13g2_o21ai_1``         2
``sg13g2_a22oi_1``         1
``sg13g2_mux2_1``          1      Next-state selects
``sg13g2_xor2_1``          1      Counters and compares
``sg13g2_xnor2_1``         1
``sg13g2_dfrbpq_1``        2      Registers, with reset
``sg13g2_tielo``           5      The ties that hold every spare input low
========================== ====== =====================================================

Every input of a spare is tied low, so the flops are held in reset, and
their clock pins are tied too, off the clock tree. The gates and ties are
marked dont_touch, and the flops are not, since the tree builder stops at a
dont_touch flop. A fix that uses a spare flop must join its clock pin to a
leaf of the tree. The clusters lie near the registers of the units that late
fixes touch, in each channel: three by the deframer, two by the FIFO control,
five over the queue manager, which spans the channel's height, and two by the
south-edge port registers. The clusters' places, in um from the die's
origin, are in ``5_place.spares.rpt`` of the build:

======= ====================================================================
Channel Clusters
======= ====================================================================
0       Deframer (369, 217), (452, 79), (585, 259); FIFO control (262, 266),
        (472, 326); queue manager (869, 405), (244, 749), (605, 1163),
        (812, 751), (1029, 1285); port (420, 34), (787, 210)
1       Deframer (1461, 236), (1593, 294), (1674, 95); FIFO control
        (1564, 200), (1728, 315); queue manager (1093, 680), (1248, 971),
        (1268, 477), (1788, 704), (1729, 1115); port (1188, 391),
        (1806, 45)
======= ====================================================================

A register of these units lies on average 58 um (deframer) to 139 um (queue
manager) from its nearest cluster, and at most 391 um.
