The block's abstract in a one-instance chip
===========================================

The chip will see ``scsi_engine`` only through its hand-off views, so the base database's
abstract is placed in a small chip of its own and routed as the chip team would route it
(``make abstract-trial``). The session reads the kit's technology and cell LEF as the flow
does, the block's LEF and slow-corner Liberty, and a top written from the abstract's pins
with one port for each of the 747 signal pins. The block sits 120 um from each edge of the
die. Every port is placed on the die edge facing its block pin, on the same layer and in
line with it, and the router joins them on Metal2 to Metal5. TopMetal2 straps, 6 um wide,
run east to west over the block on the eleven feed lines of the IR analysis (every 150 um
from the south core edge, at 11.34 um in the block's coordinates), VDD centred on each line
and VSS 11 um north of it, and the grid generator joins them to the block's TopMetal1 pins.

The first trial, on the views of b629788, found one defect. The abstract's outline was
2202.16 x 1574.92 um while the die is 2202.08 x 1573.58 um. Given rows, sites and a margin,
the floorplan had kept the margins exact and put the die's corner at (0.08, 1.34) um, and
the abstract writer takes the outline from the origin. The chip would have reserved a
1.34 um strip along the south side, with the south pins standing that far inside the
outline. The floorplan now sets the die from the origin and the core where it was
(b5b0957), and the summary fails an outline that the pins and obstructions do not fill from
the origin. On the old abstract it printed::

    FAIL  outline 2202.16 x 1574.92 um; pins and obstructions span (0.08, 1.34) to (2202.16, 1574.92) um

On the views of fcdab56, whose layout comes from the new floorplan, every figure passed::

    pass  outline 2202.08 x 1573.58 um; pins and obstructions span (0.00, 0.00) to (2202.08, 1573.58) um
    pass  signal pins joined to their top ports by metal: 747 of 747
    pass  design rule violations: 0 at the end of the route, 0 in the router's report, 0 in the check of the whole die
    pass  antenna violations on the top's nets: 0
    pass  VDD: 396 of 396 crossings with its 36 TopMetal1 straps joined by TopVia2, 3 to 9 cuts each; ...
    pass  VSS: 407 of 407 crossings with its 37 TopMetal1 straps joined by TopVia2, 9 to 9 cuts each; ...
    pass  obstructions of the abstract on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; shapes on TopMetal2 or TopVia2: 0
    pass  pin sides and layers as the floorplan places them: 747 pins in 13 groups, 0 groups differ, 0 pins in no group
    abstract trial: 8 passed, 0 failed

================ ============== ============== ========== ===== ======
Ports            Floorplan      Abstract       Inset (um) Pins  Result
================ ============== ============== ========== ===== ======
``xcvr0_``       South, Metal2  South, Metal2  0          123   pass
``xcvr1_``       South, Metal2  South, Metal2  0          123   pass
``host0_``       North, Metal2  North, Metal2  0          200   pass
``host1_``       North, Metal2  North, Metal2  0          200   pass
``core_clk``     North, Metal2  North, Metal2  0          1     pass
``core_rst_n``   North, Metal2  North, Metal2  0          1     pass
``reg_clk``      West, Metal3   West, Metal3   0          1     pass
``reg_rst_n``    West, Metal3   West, Metal3   0          1     pass
``csr_``         West, Metal3   West, Metal3   0          79    pass
Scan ports       West, Metal3   West, Metal3   0          18    pass
================ ============== ============== ========== ===== ======

The inset is the pins' distance from the abstract's outline. The session takes about a
second, and the whole target under two seconds.

The crossing on the southmost feed line has three cuts where the others have nine, because
the block's TopMetal1 straps end at 11.12 um (VDD) and 10.71 um (VSS), so a strap centred on
the core edge overlaps them by only 3.2 um. On the first trial the router cured 35 nets over
the antenna ratios by jumpers to Metal4 and Metal5, and put one diode on ``csr_wdata[5]``,
one of the six unread register-port inputs that carry no gate area.

``make abstract-trial-fails`` runs the trial on a copy of the abstract with its TopMetal1
obstruction copied onto TopMetal2. The grid generator then refuses to join the straps, and
the summary fails the obstruction and both supply figures. The same target moves the top
wire of ``core_clk`` from Metal2 to Metal3, and the summary finds that one net open. The
format of the design rule reports was checked on a top with two wires shorted (two
violations counted). Not checked here: timing across the block's ports, the typical and
fast views, the ECO database's views, the GDS merge into a chip, and fill over the block.
