The kit's SRAM views in the flow: tried and not kept
====================================================

The flow reads the platform's copy of the 256x64 SRAM's Liberty, whose output capacitance
limit of "6.4e-14" pF is a thousandth of the kit's 0.064 pF; the files differ in nothing
else. The sign-off corrects that limit in its own copy, and the flow's repair leaves the nets
behind those outputs to the ECO round's SRAM step. Commit da10101 had the flow read the
kit's views of every SRAM instead, with the RTL of 0918983 unchanged. It was reverted in
4eec2f8, which rebuilds the layout of record (signoff_02, release_01) unchanged.

Two layouts were made with the kit's views, at 8 threads. The first kept the outline that
the synthesized area gave, as the floorplan then worked it out: the netlist lost 159 cells,
so the core came out two sites narrower than the outline fixed at RTL freeze. The floorplan
now sets the frozen outline (421bb62), and the second layout has it.

=========================================== =============== =============== ===============
Figure                                      Of record       Kit's views,    Kit's views,
                                            (platform)      4544 sites      frozen outline
=========================================== =============== =============== ===============
Cells after synthesis                       44,094          43,935          43,935
WNS / TNS at 7.3 ns, after placement        +0.364 / 0      -0.887 / -1.614 -0.036 / -0.036
WNS / TNS at 7.0 ns, after placement        +0.064 / 0      -1.187 / -2.214 -0.336 / -0.645
Routed setup at 7.3 ns, flow's extraction   +0.290 ns       +0.543 ns       +0.198 ns
Routed hold, fast corner                    +0.051 ns       +0.079 ns       +0.081 ns
Hold cells, of them on SRAM inputs          745, 201        510, 247        699, 299
Base at 7.0 ns, sign-off's parasitics       +0.024 ns       +0.268 ns       -0.104 ns
Cells the ECO round changed                 4 (0.01%)       1 (0.00%)       1,721 (3.13%)
Nets the ECO round rerouted                 9               not noted       2,762
ECO database at 7.0 ns, flow's extraction   +0.379 ns       +0.243 ns       +0.111 ns
=========================================== =============== =============== ===============

In the first layout, the placement's repair left two endpoints in channel 0's queue manager
(``lq_reply_accept``, ``row_too_long``) 0.887 ns short: a path of 25 levels from
``queue_c_row``, whose middle the global placer pulled 280 um south, where a
``sg13g2_nand2_1`` drove 160 fF and a ``sg13g2_nor2b_1`` 157 fF. A second pass of the
placement's setup repair changed nothing; a 500 um wire length limit in the electrical
repair (-2.941 ns) and a 0.2 ns setup margin (-1.337 ns) were worse. None was kept.

The two layouts of one netlist, whose outlines differ by two sites, end 0.35 ns apart in
routed setup slack, so a single draw can't show whether the kit's views help the layout.
On the draw with the frozen outline, the one that counts, the base misses 7.0 ns by
0.104 ns, and the ECO round changes 3.13% of the cells, near the 4% allowance, where the
base of record needs 4 cells. The flow therefore keeps the platform's view, and the open
item on it stays in the README. Whole sign-off runs of both layouts were started and
stopped before their verdicts, once each layout was set aside; they gave no result.
