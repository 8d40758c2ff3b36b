Fill of the block: form, rules, density and timing
===================================================

Probes on the working build of the layout of release 1.0 (the floorplan from the origin), while
the fill stage was written (21ffcca to 784b434). Every sign-off figure here comes from a
``signoff run --only`` of the named checks; the runs of record are in ``release_03``.

What the sign-off's extraction reads
------------------------------------

The sign-off extracts its parasitics afresh from the DEF it is given.

1. **Fill section.** A base with 628,765 fill shapes in the DEF's fill section (first rules:
   0.6 um spacing, no wider keep-outs) read setup +0.58125 ns and hold +0.055188 ns at 7.3 ns
   (``--only slack``), the figures of the same layout without fill in ``runs/signoff.csv``. The
   sign-off's extraction passes over a fill section.
2. **Special wires.** The sign-off's extraction script, run by hand on that database with the
   same fill moved into special wires of a new net, extracted 475,035 wires and 535,373 coupling
   capacitances when the net had signal use, as without fill, and 1,103,800 wires and 494,837
   coupling capacitances when it had ground use. It counts the wires of a ground net.
3. **Ground wires in the DEF.** With the fill as special wires of an unconnected net ``FILL`` of
   ground use, ``--only grid,routing,slack`` passed, with setup +0.301 ns and hold +0.053 ns.
4. **Ground wires, whole layout checks.** With the final rules (610,135 shapes) as ground wires in
   the DEF, and the GDS streamed from the DEF with the fill section (fill on the kit's fill
   datatype, Activ fill added), ``--only drc,lvs,ir,power,slack,routing,grid,macros,placement,antenna``:

   ========== ======= =================================================================
   Check      Verdict Note
   ========== ======= =================================================================
   placement  FAIL    blocked layers: 6,651 cells under Metal1 wires of the net
   lvs        FAIL    gds/wires: the 610,135 wires of the net are not in the GDS
   drc        FAIL    gds/wires alone; the kit's rules, main and extra, found no marker
   slack      PASS    setup +0.2497 ns, hold +0.0585 ns at 7.3 ns
   ========== ======= =================================================================

   Grid, antenna, macros, power, routing and ir passed.

   The wires could only be in the GDS on the drawing datatype, where they would no longer be
   fill, and Metal1's would still break the placement check. So the database of record carries
   the fill as fill (a fill section), and ``flow/fill_as_ground.tcl`` writes a second DEF with the
   fill as ground wires for the sign-off's parasitics and timing alone: the ECO round's
   parasitics and ``make fill-signoff-timing``. Grounded fill loads a wire at least as much as the
   floating fill does, so those figures are on the safe side.
5. **Fill section, whole layout checks.** The base with the flow's fill stage
   (``--only placement,routing,lvs,antenna,macros,grid``, run ``trial_base``): all six passed.

Rules
-----

Global density must reach 35% on Activ and Metal1 to Metal5 and 25% on TopMetal1. Over the
SRAMs (30% of the die), Metal1 to Metal4 are the macros' own (38 to 47% dense), so the logic
area must carry the rest. Fill area per layer, as a share of the die, against the drawn density
of ``layout_probes_02``; from the fill stage's report, and for the platform's rules from the
density of the filled GDS less the drawn one:

=================================================== ====== ====== ====== ====== ====== =========
Rules                                               Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
=================================================== ====== ====== ====== ====== ====== =========
Drawn, no fill                                      27.5   17.0   19.7   20.4   18.6   19.7
Platform's rules (2 x 5 um, 1.0 um from non-fill)   +1.6   +7.0   +8.4   +8.1   +15.9  +24.9
5 to 1 um squares, 0.6 um, no wider keep-outs       +15.3  +19.6  +19.0  +23.2  +31.4  +25.0
the same, 2.0 um from clock wires and SRAM pins     +15.3  +17.9  +18.1  +21.9  +30.1  +25.0
the same at 0.5 and 1.5 um, with 5 x 1 um strips    +16.6  +22.3  +21.1  +25.8  +35.7  +25.0
=================================================== ====== ====== ====== ====== ====== =========

The strips lie along each layer's routing direction. The platform's rules leave every metal layer
below 35%. Squares at 0.6 um reach 36.7% on
Metal2, and 34.9% once clock wires and SRAM pins are kept 2.0 um away. The last row is the stage
of record (``flow/fill_rules.json``, ``FILL_SPACE`` 0.5 um, ``FILL_CLOCK_SPACE`` 1.5 um); it
gives Metal2 39.3%. density_fill passed over obstructions drawn as keep-outs (the same shapes
with and without them), and keeps clear of special wires, so the keep-outs are special wires of
a net that the stage destroys again.

The technology LEF has no Activ layer, so Activ fill is drawn by the GDS stream, in the area that
no cell or SRAM covers (the die's margin, the SRAM halos and the channels' free ends), 1.1 um
from every cell's drawn extent. Squares of 4, 2 and 1 um, 1.0 um apart and 1.0 um inside the
outline, gave 60,506 um2 (35.3% global); squares of 5 down to 1 um, 0.6 um apart and 0.5 um
inside, gave 93,629 um2 (36.2%). GatPoly is 22.5% from the cells alone, above its 15%, and gets
no fill. Placing the squares as cell instances in the layout and flattening them took the stream
7.5 minutes; placing them in a scratch layout and copying the boxes takes under a second.

Density
-------

``scripts/density_report.py`` on the working build's base GDS (stage of record), windows of
800 um stepped by 400 um:

========== ====== ========== ============ ============
Layer      Global Bounds     Least window Most window
========== ====== ========== ============ ============
Activ      36.24  35 to 55   34.45        37.60
GatPoly    22.54  15 or more 18.96        25.98
Metal1     44.17  35 to 60   42.09        46.78
Metal2     39.34  35 to 60   32.36        43.50
Metal3     40.77  35 to 60   34.82        44.79
Metal4     46.16  35 to 60   37.10        48.35
Metal5     54.28  35 to 60   47.25        59.26
TopMetal1  44.61  25 to 70   44.31        46.01
TopMetal2  0      25 to 70   0            0
========== ====== ========== ============ ============

The kit's main and extra DRC rules found no marker on a GDS with this fill (probe 4 above, 2,203 s).

Timing
------

=========================================== ================== ==================
Figure                                      Base, 7.3 ns       ECO, 7.0 ns
=========================================== ================== ==================
Flow's extraction, without fill             +0.555 ns          +0.345 ns
Flow's extraction, with the fill of record  +0.378 ns          +0.281 ns
Sign-off, fill as ground wires              +0.250 / +0.059 ns +0.267 / +0.058 ns
Sign-off, the DEF of record                 +0.581 / +0.055 ns +0.426 / +0.056 ns
=========================================== ================== ==================

The flow's figures are setup at the slow corner (without fill: ``layout_probes_02``); the
sign-off's are setup at the slow corner and hold at the fast one. The DEF of record carries the
fill in its fill section, which the sign-off's extraction passes over.

A first ECO round read the sign-off's parasitics of the base without fill, resized 3 cells and
ended at +0.078 ns in the flow's extraction once filled. Reading the parasitics of the
grounded-fill DEF instead, the round resized 27 cells (0.05%) and the filled ECO database read
+0.281 ns in the flow's extraction and +0.267 ns in the sign-off's extraction of grounded fill.

Streaming the same DEF twice, under Python hash seeds 1 and 2, gave the same GDS bytes.

Version 1.6d of the sign-off was tried again on release 1.1's base, whose DEF with its fill
section still read +0.581 ns, as without the fill.
