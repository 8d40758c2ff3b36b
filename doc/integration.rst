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
The record of release 1.0 (run ``release_02``) lists each file of that build.
The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) and ``fast``
(1.32 V, -40 C, and -55 C for the SRAMs).

============================= =========================================================
View                          Content
============================= =========================================================
``scsi_engine.gds``           Layout, cells and SRAM macros merged
``scsi_engine.lef``           Abstract: outline, pins, and obstructions up to TopMetal1
``scsi_engine_<corner>.lib``  Timing views at the slow, typical and fast corners
``scsi_engine.v``             Final netlist, with scan, without fill cells
``scsi_engine_<corner>.spef`` Parasitics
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
the sign-off counts them. They are the same in both modes and in both
databases, and read (ns, early / late, run ``release_02``):

============ =================== =================== ===================
Clock        Slow                Typical             Fast
============ =================== =================== ===================
``core_clk``   1.7997 / 1.9891     1.1562 / 1.2779     0.7920 / 0.8754
``reg_clk``    0.4867 / 0.5379     0.3167 / 0.3500     0.2256 / 0.2493
============ =================== =================== ===================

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
run ``release_02``):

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
2.6 ps on all 4,368 port slacks, the resets included, and the check waives
nothing (run ``release_02``). The resets' setup and recovery slack against the
7.0 ns bound, flat and in the view, is the same on both databases:

============== ============== ============== ==============
Port           Slow           Typical        Fast
============== ============== ============== ==============
``core_rst_n`` 5.809 ns       6.252 ns       6.508 ns
``reg_rst_n``  6.452 ns       6.661 ns       6.770 ns
============== ============== ============== ==============

Largest gap between view and flat timing, over every port:

========== ============== ============== ==============
Database   Slow           Typical        Fast
========== ============== ============== ==============
Base       2.6 ps         1.8 ps         1.2 ps
ECO        2.6 ps         1.7 ps         1.2 ps
========== ============== ============== ==============

Clocks and resets
-----------------

``core_clk`` enters at the centre of the north edge and is shared with the
host bridge, whose flops should be balanced to the block's insertion delay.
``reg_clk`` enters on the west edge and has no fixed phase to ``core_clk``. In
scan shift both run at 40 ns. The mean insertion delay from each clock pin to
the block's registers, as the sign-off measures it (run ``release_02``), is:

============ ========== ========== ========== ==========
Clock        Database   Slow       Typical    Fast
============ ========== ========== ========== ==========
``core_clk`` Base       1.886 ns   1.212 ns   0.831 ns
``core_clk`` ECO        1.886 ns   1.212 ns   0.831 ns
``reg_clk``  Base       0.509 ns   0.331 ns   0.236 ns
``reg_clk``  ECO        0.509 ns   0.331 ns   0.236 ns
============ ========== ========== ========== ==========

In the flow's clock report the register arrivals spread from 1.77 to 2.06 ns
at the slow corner and from 0.78 to 0.94 ns at the fast one. The SRAM clock pins are fed earlier, which
the chip does not see at the ports.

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

In the workload run at the typical corner (78.8 mW on the base, run
``release_02``), the block draws 65.7 mA. Each ``VDD`` feed point carries
0.166 mA on average and 0.424 mA at most, each ``VSS`` point 0.161 mA on
average and 0.407 mA at most (``scripts/feed_currents.py`` on the sign-off's
static IR analysis), and the drop within the block is 0.13% on ``VDD`` and
0.05% on ``VSS``. The feed lines of the southmost row overlap the block's
straps by only 3.2 um, where they join by a via of three cuts instead of nine.

Fill and antennas
-----------------

The block has filler and decap cells in every free site, but no metal or
active fill: density fill is the chip's, as the kit's fill generator works
inside the seal ring. On the base's GDS (run ``layout_probes_02``), the kit's
density deck reads, over the block's outline:

============ ========= ============
Layer        Density   Kit's bounds
============ ========= ============
Activ        33.6%     35 to 55%
GatPoly      22.5%     15% or more
Metal1       27.5%     35 to 60%
Metal2       17.0%     35 to 60%
Metal3       19.7%     35 to 60%
Metal4       20.4%     35 to 60%
Metal5       18.6%     35 to 60%
TopMetal1    19.7%     25 to 70%
============ ========= ============

and its 800 um windows on Metal1 to Metal5 lie between 10 and 24%. The
chip's fill must therefore reach into the block's outline on every layer up to
TopMetal1; the routing leaves most of the area free for it. Fill changes the
block's parasitics, so the chip's timing should read the extraction of the
filled layout. ``make fill-timing`` (and ``FILL_TIMING_DATABASE=eco``) adds
fill by the platform's fill rules over the core in memory, on Metal1 to
TopMetal2, and times the block with and without it (run ``layout_probes_02``):

============================ ====================== ======================
Flow's extraction            Base at 7.3 ns         ECO at 7.0 ns
============================ ====================== ======================
Setup, slow, without fill    +0.555 ns              +0.345 ns
Setup, slow, with fill       +0.471 ns              +0.220 ns
Hold, fast, without / with   +0.059 / +0.057 ns     +0.059 / +0.057 ns
============================ ====================== ======================

The flow's extraction reads setup 26 ps (base) and 35 ps (ECO) below the
sign-off, so fill of that kind leaves the block with about 0.50 ns of setup
slack at 7.3 ns and 0.26 ns at 7.0 ns.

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
TopMetal1 pins. In run ``release_02`` every signal pin was reached with no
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
``reg_clk``. ``scan_en`` at 1 shifts. ``test_mode`` at 1 bypasses the reset
synchronizers. In functional operation both are 0.
