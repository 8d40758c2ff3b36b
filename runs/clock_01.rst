Clock distribution of core_clk: where the delay goes, its floor, and the trees tried
====================================================================================

Release 1.3's registers see ``core_clk`` 1.850 ns after the pin at the slow corner, a quarter of
the 7.3 ns period. We split that delay by stage on the release's own base, derived the least delay
that this floorplan allows, and tried four ways to a shorter tree on the working tree, each on a
routed base of release 1.3's RTL, pins and outline. The one kept is a trunk from the pin to a hub,
from which the tree builder builds a tree of inverter pairs as well as buffers. It shortens the
tree by 0.20 ns and keeps the skew within release 1.3's, but it does not reach the 1.50 ns target.
The fast-corner hold margin, the other half of this work, is fixed at its cause in the flow.

Where the delay goes
--------------------

``make clock-split`` walks the tree from the pin and splits each register's clock path into the
trunk (the pin's wire and the repeaters ahead of the first branch), the levels above the clock
gate, the gate, the buffers behind it and the leaf that drives the register. It reads the final
database with one corner's Liberty and the sign-off's parasitics of that corner, a session a
corner, and its mean equals the sign-off's ``clock_arrival`` figure to 0.3 ps at every corner.
Release 1.3's base (``release_05``, sign-off parasitics):

================================  ========  ========  ========
Stage, mean over 8,849 registers  Slow      Typical   Fast
================================  ========  ========  ========
Trunk, 2 buffers and 1.7 mm       0.309 ns  0.194 ns  0.131 ns
Levels above the gate             1.138 ns  0.729 ns  0.494 ns
Clock gate                        0.150 ns  0.097 ns  0.066 ns
Buffers behind the gate           0.100 ns  0.063 ns  0.041 ns
Leaf                              0.153 ns  0.096 ns  0.065 ns
Insertion delay                   1.850 ns  1.179 ns  0.796 ns
================================  ========  ========  ========

7,964 of the registers sit behind a clock gate. Every register is ten (1,150) or eleven (7,699)
cells below the pin. By level, at the slow corner:

===== ======= ================= ============= ============== ==============================
Depth Buffers Gates             Cell delay    Wire into it   Output wire
===== ======= ================= ============= ============== ==============================
1     1                         0.120 ns      0.023 ns       550 um
2     1                         0.148 ns      0.017 ns       1,166 um
3     4       1 (channel 1)     0.160 ns      0.014 ns       2,353 um
4     6       1 (channel 0)     0.186 ns      0.022 ns       12,954 um
5     22                        0.208 ns      0.054 ns       6,276 um
6     24                        0.149 ns      0.014 ns       5,745 um
7     34      4                 0.134 ns      0.010 ns       4,767 um
8     43      10                0.139 ns      0.005 ns       21,440 um
9     241     19                0.156 ns      0.011 ns       46,683 um
10    247     1,297             0.163 ns      0.005 ns       39,394 um
11    1,589                     0.146 ns      0.002 ns       100,746 um
===== ======= ================= ============= ============== ==============================

Levels 3 to 8 carry one to three loads a level: the tree builder spends six levels, 1.0 ns, on
the way from the trunk to 53 branch points. Below level 8 the tree is compact and balanced. The
subtrees under the ninth level deliver the clock to their registers in 0.434 ns with a standard
deviation of 0.050 ns, and those under the eighth in 0.586 ns.

The floor
---------

The farthest register (channel 0's transceiver port, south-west corner) lies 2,413 um from the
pin, as the wire runs, and the registers lie 1,202 um from it on average. The library's fanout
limit of 8, which the sign-off holds on clocks too, sets the levels. The 1,315 gates from
synthesis and the 885 registers without a gate make about 2,200 loads above the gates, which
need at least four levels (8^3 = 512 < 2,200). A gate (``sg13g2_slgcp_1``) reaches 0.105 ns of
output slew at 23 fF at the typical corner, so it drives a leaf buffer rather than its registers.
Gated registers therefore sit at least six cells below the pin: four buffers, the gate and a leaf.

At the slow corner the tree's own cells give 0.139 to 0.156 ns for a buffer level of fanout 8
(depths 8 and 9), 0.152 ns for a gate and 0.146 ns for a leaf. The pin's driver and wire take
0.023 ns. A trunk of drive 16 over 770 um took 0.059 ns of wire in the trials below, so a repeated
wire costs about 0.08 ns/mm, or 0.19 ns for the 2,413 um. The floor is then

    0.023 + 4 x 0.148 + 0.152 + 0.146 + 0.19 = 1.10 ns at the slow corner.

The floor plus 10% is 1.21 ns, below the target of 1.50 ns, so 1.50 ns stands. Release 1.3's tree
is 0.75 ns over the floor, and most of the excess is the six thin levels above.

Trials
------

Each trial ran the flow from synthesis to the final database on the working tree (two minutes on
eight threads) and, where named, the sign-off's ``--only timing,power`` groups on the result.

================================  ==========  ===============  ================  ===========  ========================
Tree                              Parasitics  Insertion, slow  Skew / port skew  Clock power  Note
================================  ==========  ===============  ================  ===========  ========================
Release 1.3 (release_05)          sign-off    1.850 ns         240 / 112 ps      15.38 mW
1: repeaters 600 um apart         estimates   1.67 to 1.78 ns  115 ps (tree)                  3,589 buffers, 15 levels
1: 1,200 um apart, buf_16 root    estimates   1.67 to 1.86 ns  187 ps (tree)                  4,797 buffers
1: buf_4 to buf_16 only, 800 um   estimates   1.84 to 1.97 ns  121 ps (tree)                  2,126 buffers
2: own top, a tree per tap        estimates   1.76 ns mean     1.02 to 2.32 ns                not balanced
2: gated nets built first         estimates   2.09 to 2.17 ns                                 not balanced
3: cut at 0.5 ns, own top         sign-off    1.636 ns         826 / 523 ps      15.37 mW     clocks check fails
Gates beside their registers      sign-off    1.724 ns         294 / 182 ps      14.72 mW     skew worse
4: trunk, hub 473 um down         sign-off    1.631 ns         262 / 91 ps       15.62 mW     skew worse
4: trunk, hub 573 um down (kept)  sign-off    1.655 ns         219 / 96 ps       15.70 mW     48.64 mW in all
4: trunk, hub 673 um down         sign-off    1.645 ns         250 / 91 ps       15.71 mW     skew worse
4: hub 573 um, no inverters       flow        1.882 ns                                        2,182 buffers
No trunk, inverters listed        estimates   1.56 to 1.70 ns  137 ps (tree)                  3,557 cells
================================  ==========  ===============  ================  ===========  ========================

Trial 1 gave the tree builder room for longer wires between its cells and a stronger root. It
added buffers and levels and moved the delay by at most 0.1 ns. Trial 2 built the top by script
(a root at the pin, a hub at the registers' weighted centre, eight branches and 53 taps) and had
the tree builder make the tree below each tap (``-clk_nets``). Each tap's tree came out balanced
in itself, but the trees and the gated nets were not balanced against one another, so the
registers spread over 1.3 ns.

Trial 3 keeps the tree builder's tree below a cut (``flow/clock_top.tcl``). The script measures
each subtree's delay to its registers, keeps the subtrees of at most ``CLOCK_CUT_DELAY``, removes
the tree builder's buffers above them and builds its own top: a root at the pin, and for each of
three classes (behind channel 0's control gate, behind channel 1's, and the rest) a head at the
hub point with the gate or a match buffer, then branches and taps placed by weighted clustering of
the subtrees, with fanout 8 at most. Every register then has the same five cells above its
subtree. It cut the insertion delay by 0.21 ns, but the subtrees of the cut take from 0.30 to
0.62 ns, which the tree builder's upper levels had evened out and the top does not, and the top's
own wires differ in length. The registers spread over 0.86 ns, and the port registers lay up to
0.52 ns from the mean, which fails the sign-off's clocks check. A top that hangs the slower
subtrees a level higher is the next step; a first form of it (``CLOCK_LEVEL_DELAY``) ran out of
fanout at the tap level and was not finished.

Moving each gate from synthesis to the centre of its registers before the tree is built took the
leaf stage from 0.153 to 0.085 ns and the tree from 1.850 to 1.724 ns, and cut the clock power by
0.66 mW. But it also moved the gates' enable logic, the tree builder balanced the new positions
less well (skew 294 ps, port registers 182 ps from the mean) and setup at 7.3 ns fell from
+0.583 to +0.294 ns. It is not kept either.

Trial 4 places the top's first two cells by script: a root buffer at the pin and a hub on the
block's centre line, held while the tree builder builds the tree from the hub. The hub by itself
gains nothing (with inverters barred the routed tree read 1.882 ns), but from a buffer root the
tree builder also uses the library's inverters. A gate then drives an ``inv_1`` and a leaf
inverter, where release 1.3 had a leaf buffer, and a buffer of the upper levels becomes an
inverter pair. 1,297 ``inv_1``, 854 ``inv_4``, 636 ``inv_2``, 181 ``inv_8`` and 30 ``inv_16``
stand in the tree of the kept hub, with 608 buffers. Listing the inverters for the tree builder
without the trunk gave the same delay on estimates, and that form was not routed. Of the three
hubs, the one 573 um down kept the skew within release 1.3's 240 ps, and it is kept
(``CLOCK_TRUNK_LENGTH``). The inverters cost 0.32 mW of clock power against release 1.3's tree.

The scripts of trials 3 and of the gate move stand in the history (``flow/clock_top.tcl`` and
``CLOCK_GATES_TO_REGISTERS`` at commit b62d95e). The flow now has the trunk alone.

Power of the kept tree
----------------------

The trunk's tree drew 48.64 mW in the workload at the typical corner on its trial base, 0.42 mW
over release 1.3's 48.22 mW: 0.32 mW more in the clock tree (15.70 against 15.38 mW), where the
inverter pairs stand, and the rest mostly in the routed hold repair's 1,389 cells (release 1.3's
tree with that repair alone drew 48.29 mW). Three changes were tried on top of the trunk, each on
a routed base timed by the sign-off (``--only timing,power``):

==================================  ========  ===============  ================  ===========
Change                              Power     Insertion, slow  Skew / port skew  Hold, fast
==================================  ========  ===============  ================  ===========
Trunk as kept                       48.64 mW  1.655 ns         219 / 96 ps       +0.118 ns
Routed hold repair to 0.05 ns       48.55 mW  1.655 ns         219 / 95 ps       +0.074 ns
No ``inv_1`` or ``inv_2`` in tree   48.89 mW  1.817 ns         212 / 77 ps       +0.125 ns
Leaf slew aim 0.13 ns               47.46 mW  1.774 ns         267 / 91 ps       +0.130 ns
Leaf slew aim 0.11 ns               46.50 mW  1.904 ns         313 / 135 ps      +0.127 ns
==================================  ========  ===============  ================  ===========

Slower edges at the leaves take the power below release 1.3's, but the tree builder then keeps
to buffers again, the tree grows longer and the skew passes 240 ps. None of the three meets the
power bar with the skew and insertion delay kept, so the trunk stays as it is and the power bar
is listed as missed.

The gates from synthesis
------------------------

A register's clock pin costs about 5.8 uW in every cycle it is clocked (``power_02``), and a gate
costs 2.4 uW (3.17 mW over 1,315 gates). A gate over a single register therefore pays wherever the
register loads in less than about half the cycles, and 5,418 of release 1.2's 7,324 registers
changed in under 1% of cycles. So we set no least number of registers per gate.

Hold at the fast corner
-----------------------

Release 1.3's base passed with +0.006 ns of hold at the fast corner, on the write of
``queue_c_wdata[61]`` of channel 1 into ``A_DIN[61]`` of its ``u_queue_c`` macro. The register
drives the pin straight, and the macro's library hold time there is 0.368 ns. The macro clock,
0.27 ns ahead of the register's, eases this check rather than causing it. The global route's hold
repair left +0.085 ns on estimates, the routed wires took the flow's fast-corner hold to +0.027 ns,
and the repair on the routed wires ran only on negative slack, and only where slews or setup also
missed. So nothing padded the path. The routed stage (``flow/detail_route.tcl``) now repairs hold
whenever it is short of the 0.1 ns margin. On the trial layouts the flow's own final fast-corner
hold then read +0.122 to +0.135 ns, and the sign-off read +0.127 and +0.130 ns on the two it timed.

Not done
--------

No tree meets the 1.50 ns target. The kept trunk reads 1.655 ns on its routed trial base, and trial
3's 1.636 ns failed the sign-off's clocks check. A top that hangs the slower subtrees a level higher
is the next step for trial 3; a first form of it ran out of fanout at the tap level and was not
finished. The floor's wire term comes from one trunk in one trial, not from a sweep of repeater
spacing. The release that carries the trunk gives its own figures in its record.
