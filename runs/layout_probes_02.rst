Density and the cost of fill on the layout with the die at the origin
=====================================================================

The floorplan now starts the die at the origin (b5b0957), and the placement that follows
from it differs from the one that ``layout_probes_01`` measured. Density and the cost of
fill were measured again on the base of 76dd375 in the working build, which is the layout
that the sign-off runs ``signoff_03`` and ``release_02`` judge.

The kit's density deck, run on the base's GDS in 7 min 58 s, reads over the block's
outline (3,465,149 um2):

============ ========= ============ ======================================
Layer        Density   Kit's bounds Local windows (800 um) under the bound
============ ========= ============ ======================================
Activ        33.55%    35 to 55%
GatPoly      22.54%    15% or more
Metal1       27.54%    35 to 60%    1
Metal2       17.04%    35 to 60%    13
Metal3       19.65%    35 to 60%    10
Metal4       20.38%    35 to 60%    10
Metal5       18.59%    35 to 60%    10
TopMetal1    19.65%    25 to 70%
TopMetal2    0%        25 to 70%    (the chip's layer)
============ ========= ============ ======================================

The figures lie within 0.15 points of the earlier layout's, since the macros, the grid
and the straps did not move and the cell area changed by 0.04%.

``make fill-timing`` and ``make fill-timing FILL_TIMING_DATABASE=eco`` add fill by the
platform's rules over the core in memory (191,925 and 191,928 shapes on Metal1 to
TopMetal2) and time each database with and without it, with the flow's extraction::

    base, 7.3 ns   unfilled slow setup_wns_ns 0.555   filled slow setup_wns_ns 0.471
                   unfilled fast hold_wns_ns  0.059   filled fast hold_wns_ns  0.057
    eco, 7.0 ns    unfilled slow setup_wns_ns 0.345   filled slow setup_wns_ns 0.220
                   unfilled fast hold_wns_ns  0.059   filled fast hold_wns_ns  0.057

Fill costs the worst setup path 84 ps on the base and 125 ps on the ECO database, more
than on the earlier layout (63 and 79 ps), and hold 2 ps. The flow's extraction reads the
base 26 ps and the ECO database 35 ps below the sign-off, so fill of this kind would leave
about 0.50 ns of setup slack at 7.3 ns and 0.26 ns at 7.0 ns. Density itself is not a
sign-off check, and the chip's own fill will differ from the platform's rules.
