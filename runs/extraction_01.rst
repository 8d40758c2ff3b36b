Flow extraction against the sign-off's parasitics
=================================================

The routed base of the frozen RTL (the layout of 0061ed3, whose DEF ``make route`` at b60acd9
rebuilds unchanged) signs off with setup +0.324 ns at the slow corner, while the flow's own
final timing read +0.639 ns. This record finds the cause of the 0.3 ns gap, and what was and
was not changed for it.

Cause
-----

The sign-off's parasitics of the base are one extraction written three times, with a
capacitance unit of 1.12 pF at the slow corner, 1 pF at typical and 0.88 pF at the fast
corner; its run notes say the kit's rules are nominal only, and that max and min RC are the
capacitance times 1.12 and 0.88. It sets each via to the technology's resistance per cut
(20 ohm on Via1 to Via4). The flow extracted once at the nominal capacitance, and the
platform's wire settings had left the vias in the database at a tenth of that (2 ohm).

The same routed database, timed in one session with both corners:

============================================== ============ ===========
Parasitics                                     Slow setup   Fast hold
============================================== ============ ===========
As the flow extracted them                     +0.639 ns    +0.060 ns
Vias at the technology's resistance            +0.641 ns    +0.056 ns
Also with 1.12 / 0.88 times the capacitance    +0.290 ns    +0.051 ns
Sign-off (signoff_02, second run)              +0.324 ns    +0.050 ns
============================================== ============ ===========

The capacitance scale makes the gap; the vias move setup by 2 ps. Against the sign-off's
slow file, the resistance of each net now agrees (median ratio 0.995, from 0.17 before). The
flow's capacitance is higher on small nets: 10.7% on nets under 5 fF, 1% or less above
25 fF, which leaves the flow 34 ps pessimistic on the worst path.

What changed
------------

Every extraction of the flow (``flow/wire_rc.tcl``) now sets the technology's via
resistance and writes one parasitics file a corner with that corner's capacitance unit: the
final timing report, the clock figures, the what-if timing, the end of the ECO round and the
hand-off views. The layout itself is unchanged.

========================================================= ================== ==================
Figure of the base                                        Before             After
========================================================= ================== ==================
Final timing, slow setup / fast hold                      +0.639 / +0.060 ns +0.290 / +0.051 ns
SRAM clock advance, slow / fast (extracted)               0.727 / 0.304 ns   0.749 / 0.315 ns
Port registers from their mean at the slow corner         -0.106 to +0.052   -0.091 to +0.053
ECO round's end, slow setup at 7.0 ns (sign-off: +0.352)  +0.496 ns          +0.379 ns
Timing views against flat timing, 4,368 port slacks       within 1.2 ps      within 1.4 ps
Reset inputs, view over flat                              0.21 to 0.59 ns    0.23 to 0.63 ns
========================================================= ================== ==================

The timing views took their parasitics from the same nominal extraction before. Against the
flat timing of that extraction, the new views move the port slacks by up to 0.22 ns at the
slow corner (setup from -0.224 to +0.124 ns, hold from -0.137 to +0.192 ns), 0.12 ns at
typical and 0.08 ns at the fast corner, in both directions, since the clock tree's latency
moves with its wires too. These gaps came from a clean clone, where the check compared new
views with flat timing of the old extraction, because the rules of the flat timing named the
netlist and parasitics files, which no recipe of their own writes. Those rules now name the
abstract and the corner's view, whose recipes write them. The reset inputs stay waived in the
view check for the reason the integration notes give.

Tried and not kept
------------------

The same scale in the layout's own estimates (``set_layer_rc -corner`` with 1.12 and 0.88
times the platform's values, and the technology's vias), from synthesis on at 8 threads,
gave a worse base: final slow setup +0.189 ns with the scaled extraction, and 1,846 hold
cells where the base has 745 (265 on SRAM inputs, against 201). The tree came out
differently: port registers spread from -0.123 to +0.089 ns around their mean at the slow
corner, and the worst path became an input port, ``xcvr1_rx_data[1]``, through four hold
cells into a port register clocked 0.2 ns before the mean. The estimates therefore keep the
platform's values, and the ECO round, which times with the sign-off's own parasitics, closes
what the layout's repair leaves.
