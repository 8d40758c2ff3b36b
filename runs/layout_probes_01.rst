Antenna ratios and density of the drawn layout
==============================================

The sign-off judges antennas from the router's LEF values and does not check metal
density. Two runs of the kit's KLayout decks looked at the base's GDS (the layout of
0061ed3, which later commits rebuild unchanged).

Antennas
--------

The kit's antenna deck counts a protection diode on a net even where only a higher metal
joins it. A stricter form, written at run time from the kit's deck, counts a diode only at
the metal levels that already join it. Run by hand on the base's GDS, with the SRAM layouts
merged, it took 19 min 40 s on one core and reported no violation. The same deck is now
the own check ``make antenna-strict`` (``scripts/check_antenna.py``): it passed on the base
at f4d9deb in 20 min 11 s, and refuses an inverter with 100 um2 of Metal1 on its input
(``make antenna-strict-fails``, violations of Ant.b on every metal from Metal1 up).

Density
-------

The kit's density deck, run on the same GDS in 10 min 17 s, reads over the block's
outline (3,465,149 um2):

============ ========= ============ ======================================
Layer        Density   Kit's bounds Local windows (800 um) under the bound
============ ========= ============ ======================================
Activ        33.57%    35 to 55%
GatPoly      22.55%    15% or more
Metal1       27.54%    35 to 60%    1 (23.6%)
Metal2       17.08%    35 to 60%    13 (10.1 to 23.3%)
Metal3       19.79%    35 to 60%    10
Metal4       20.40%    35 to 60%    10
Metal5       18.56%    35 to 60%    10
TopMetal1    19.65%    25 to 70%
TopMetal2    0%        25 to 70%    (the chip's layer)
============ ========= ============ ======================================

The block has filler and decap cells in every free site and no metal or active fill. The
kit's fill generator works inside a seal ring, so fill is left to the chip, and the
integration notes say so with these figures. Nothing is over a maximum, and every metal
has room for fill: the least dense window of Metal2 is 10% full.

Cost of fill
------------

``make fill-timing`` (``flow/fill_timing.tcl``, at 412f740) extracts a final
database, adds metal fill over the core by the platform's fill rules in memory (190,201
shapes on Metal1 to TopMetal2), extracts again with each corner's capacitance, and reports
both::

    base, 7.3 ns   unfilled slow setup_wns_ns 0.290   filled slow setup_wns_ns 0.227
                   unfilled fast hold_wns_ns  0.051   filled fast hold_wns_ns  0.052
    eco, 7.0 ns    unfilled slow setup_wns_ns 0.379   filled slow setup_wns_ns 0.300
                   unfilled fast hold_wns_ns  0.051   filled fast hold_wns_ns  0.052

Fill costs the worst setup path 63 ps on the base and 79 ps on the ECO database, and
leaves hold as it is.
