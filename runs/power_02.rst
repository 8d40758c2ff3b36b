Power recovery: clock gates from synthesis, and the trials that were not kept
=============================================================================

Release 1.2's base drew 80.7 mW in the workload at the typical corner, and 43.2 mW of it went
into the registers (``power_01``). Almost all of that is the internal power of their clock pins,
about 5.8 uW a register whether it loads or holds, against 0.02 uW behind a closed clock gate.
Only the context entries, the tag bitmaps and the configuration registers had gates. Every other
register with an enable held its value through a multiplexer in front of ``D`` and took a clock
edge every cycle, and those edges also kept the whole clock tree switching.

We judged four changes, each on a routed base of the working tree timed by the sign-off
(``--only power``, and ``--only slack`` with and without the fill as ground wires). One was kept.

Clock gates from synthesis (kept)
---------------------------------

Synthesis can turn register enables into ``sg13g2_slgcp_1`` gates, but with the constraints as
they stood it gated 83 bits. It leaves an enable as a multiplexer where the register's reset is
untimed or lies under a timing exception, and every reset here passes the test-mode bypass from
``core_rst_n``, which the constraints bound by ``set_max_delay`` and which ``test_mode`` selects
without a timed input. Bisecting the constraints on small copies showed that both the reset bound
and the untimed ``test_mode`` had to go. Under ``SYNTHESIS`` the constraints now time
``core_rst_n``, ``reg_rst_n`` and ``test_mode`` as inputs of their clocks; layout and sign-off
keep the bounds. The scan stage joins each new gate's test enable, which synthesis ties low, to
``scan_en``.

======================================== ============== ==============
Figure                                   Release 1.2    Clock gates
======================================== ============== ==============
Cells after synthesis                    45,123         34,587
Clock gates (instantiated + synthesized) 17 + 0         17 + 1,315
Registers behind a synthesized gate      0              6,062
Workload power, base at 7.3 ns, typical  80.7 mW        48.2 mW
Registers (sign-off's group)             43.2 mW        14.0 mW
of which their clock pins (``power_01``) 39.4 mW        8.8 mW
Clock tree (buffers and gates)           18.6 mW        15.4 mW
SRAMs                                    15.3 mW        15.3 mW
Combinational logic                      3.6 mW         3.6 mW
ECO database at 7.0 ns                   84.1 mW        50.3 mW
======================================== ============== ==============

The cell count falls because the enable multiplexers go. The equivalence check proved the placed
netlist against the RTL (exit 0, 45 s), scan shift passed all eight chains through the gates,
and the sign-off's equiv, gatesim, rtl, structure, crossings, slack and clocks groups passed on
the first routed base. Its setup slack at 7.3 ns was +0.583 ns and its hold slack +0.006 ns at
the fast corner, from channel 1's register ``queue_c_wdata[61]`` straight to ``A_DIN[61]`` of its
``u_queue_c`` macro, whose library hold time there is 0.368 ns. The flow repairs hold on
the estimates after global route, and the repair on the routed wires ran only on negative slack,
so nothing padded the path once the routed wires had taken most of its margin
(``runs/release_05.rst`` gives the release's figures). The ECO round then changed 123 of 47,292 cells and ended at +0.395 /
+0.077 ns at 7.0 ns. With the fill as ground wires the two read +0.289 / +0.028 and
+0.292 / +0.087 ns, before the fill kept off the critical nets (``fill_03``) went in.

The gates cost insertion delay. The registers' mean clock arrival at the slow corner went from
1.650 to 1.906 ns, since the gate sits between the tree's last level and its registers, and the
tree builder puts a leaf buffer behind most gates as it balances them with the ungated registers.

Clock tree slew (not kept)
--------------------------

The stock tree aims at 84 ps of slew at the registers and keeps to one family of buffers. It
built 2,200 buffers in 11 levels for 8,849 sinks: 353 above the gates, which switch every cycle,
and 1,859 behind them. The fanout limit of 8 alone needs five levels for 8,849 sinks, and the
register gates and the channel gates add two more; the rest are repeaters across the 2.2 mm die
from the north-edge port.

==================================== ========= ========= ==========
``clock_tree_synthesis -max_slew``   (stock)   0.12 ns   0.15 ns
==================================== ========= ========= ==========
Buffers on ``core_clk``              2,200     1,891     1,845
Levels                               11        11        10
Latency at the tree, slow (ns)       1.78-1.90 1.86-2.01 1.75-1.89
Registers' mean arrival, routed (ns) 1.906               1.933
Spread at the registers, routed (ns) 0.221               0.277
SRAM advance, slow (ns)              0.827               0.618
Hold slack of the flow, slow (ns)    +0.096              +0.018
Workload power, base (mW)            48.2                46.8
==================================== ========= ========= ==========

Slower edges cut 16% of the buffers and 1.4 mW (3%), but the tree came out no shorter: the
spread at the registers grew by 56 ps, the SRAM branch fell 0.08 ns short of its 0.7 ns advance,
and hold margin went to the slew. It was taken out before routing the release.

Power recovery by sizing (no effect)
------------------------------------

``repair_timing -recover_power 100`` on the routed base of the clock-gated netlist, with the
flow's extraction, changed no cell at a setup margin of 0.7 ns, which the base needs to keep for
the 7.0 ns round (0.3 ns of period, about 0.3 ns of fill and 0.1 ns between the flow's timing and
the sign-off's), nor at 0.3 ns. The combinational logic draws 3.6 mW of the 48 mW, and its nets
are already at the smallest sizes where they have slack. No step was added.

SRAM enables (no change)
------------------------

The two-port FIFOs draw 14.7 mW, now the largest share after the clock tree. Their memory
enables are the registers ``fifo_in_wr_en``, ``fifo_in_rd_en`` and the like, each set only for a
word that is pushed or popped. The workload moves 8,192 words through each FIFO of each channel,
so the enables are high for 43% of its cycles, and the access count of ``power_01`` finds every
read loaded by its consumer (8,192 of 8,192 on each port). An access costs 30 pJ, which the
design can't avoid without moving fewer words. The memories' clocks in cycles without an access
cost 0.6 mW in all. No RTL change was made.

What went unchecked
-------------------

The trials were judged on one placement seed each, at THREADS 6 to 8, and the slew trials on the
flow's timing and the sign-off's power alone. The base's hold slack with the clock gates is thin
(+6 ps at the fast corner) and is the first figure to watch in a later release.
