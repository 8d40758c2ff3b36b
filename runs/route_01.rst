First routed layout
===================

These runs took the RTL of ``rtl/files.f`` through the clock trees, routing and GDS, and
gave the result to the sign-off. They decided how the SRAM clock branch finds its place on
the ``core_clk`` tree. The RTL changed three times while they ran, so each was rerun from
synthesis. The figures below are those of the last one (39,206 cells and 8,020 registers
after synthesis), unless a row says otherwise.

What ran
--------

``make route`` from the placed database runs ``flow/clock_tree.tcl``,
``flow/global_route.tcl``, ``flow/detail_route.tcl`` and ``flow/final.tcl``, streams the
GDS with ``flow/stream_gds.py`` and writes the clock figures of ``flow/report_clocks.tcl``.
From synthesis to GDS it takes about a minute at 8 threads, of which the clock tree takes
15 s and detailed routing 12 s. The sign-off read ``build/scsi_engine/9_final.def``,
``build/scsi_engine/9_final.gds`` and ``build/scsi_engine/synth/scsi_engine.v``.

Clock trees
-----------

The SRAM clock pins (16, two on each FIFO) are taken off ``core_clk`` before the tree is
built, so that the tree balances the registers alone: 7,941 sinks, 1,359 buffers and
inverters in 11 levels, 1.72 to 1.81 ns of latency at the slow corner by the tree builder's
estimate. ``reg_clk`` gets its own tree of 16 cells for 79 registers. In each channel a
trunk buffer beside the macro column drives four leaf buffers, one at the clock pins of the
outbound FIFO, of the two tables around each channel and of the inbound FIFO. The trunk
then takes its clock from the tree net whose arrival plus the branch's own delay comes
nearest the register latency less 0.7 ns, and buffers ahead of the trunk take up what is
left over.

Finding that net took three tries:

=============================================== ========= ========= ==================
Search                                          Channel 0 Channel 1 Routed, both
=============================================== ========= ========= ==================
Buffer outputs within 600 um                    0.501 ns  0.462 ns
Upright nets within 1,500 um, trunk on the net  0.730 ns  0.755 ns  0.848 ns
The same, with a buffer at the tap              0.706 ns  0.694 ns  0.694 ns
=============================================== ========= ========= ==================

The first search served the RTL it was written on, but with 7,871 registers the earliest
buffer output within reach arrived at 0.59 ns and the branch took another 0.58 ns. The
tree's upper levels are inverters near the die's centre, which the search had left out.
It now takes any net that carries the clock upright within 1,500 um, never one at a full
fanout of eight. That found a level-one net at 0.21 ns, but a millimetre of wire to the
trunk on that net delayed every register below it by 0.19 ns, so the advance grew to
0.85 ns once the registers were measured again. A buffer beside the tap's driver now takes
the wire, and the register latency is measured again on every tenth register for each net
tried. The first row is of the RTL with 7,871 registers and the others of the one with
7,941. On the last RTL the same search gave 0.767 and 0.760 ns at the tree and 0.711 ns
once routed.

Measured on the extracted routed layout, with every register of each clock:

====== ================================= ============ ============ ============
Corner Figure                            Mean         Lowest       Highest
====== ================================= ============ ============ ============
slow   ``core_clk`` registers             1.689 ns     1.596 ns     1.789 ns
slow   SRAM clock pins                   0.978 ns     0.916 ns     1.094 ns
slow   Advance of the SRAM clocks        0.711 ns
slow   South port registers, from mean   -0.045 ns    -0.093 ns    +0.051 ns
slow   North port registers, from mean   -0.012 ns    -0.079 ns    +0.062 ns
slow   West port registers (``reg_clk``) 0.000 ns     -0.006 ns    +0.003 ns
fast   ``core_clk`` registers             0.738 ns     0.704 ns     0.802 ns
fast   SRAM clock pins                   0.447 ns     0.391 ns     0.553 ns
fast   Advance of the SRAM clocks        0.292 ns
fast   South port registers, from mean   -0.008 ns    -0.031 ns    +0.032 ns
fast   North port registers, from mean   -0.003 ns    -0.032 ns    +0.031 ns
====== ================================= ============ ============ ============

The port registers (246 on the south edge, 698 on the north edge, 73 on the west edge)
stay within 93 ps of their clock's mean, against the sign-off's 146 ps (2% of 7.3 ns).
The sign-off measured a port skew of 84 ps and a clock slew of 65 ps.

Hold cells on the SRAM inputs
-----------------------------

After the tree the constraints are read again with ``clock_tree_built`` set, and design,
setup and hold repair run at both corners with a hold margin of 0.1 ns. Of the 3,200
driven SRAM data, address and enable inputs, 256 are driven by a hold cell (250 cells,
some driving two pins). For 254 inputs the cell stands within the macro's own width, in
the channel or in the band in front of the FIFO pins, and for 2 on the spine side:

============= ====== ============= ====== ============= ======
Macro         Inputs Macro         Inputs Macro         Inputs
============= ====== ============= ====== ============= ======
Queue A       12     Queue C       123    Outbound FIFO 5
Queue B       36     Nexus         37     Inbound FIFO  43
============= ====== ============= ====== ============= ======

The plan allowed about 750 on the SRAM inputs. Hold repair added 824 cells in all, most of
them on register paths (the scan chains among them, since the layout times them with
``scan_en`` free).

Routing
-------

Timing was judged at global route before detailed routing: +0.294 ns of setup at 7.3 ns
and -0.145 ns of hold, mended by repair on the global routes to +0.481 ns and +0.083 ns
with 605 hold cells. The router found free tracks everywhere (911 gcell edges over the
adjusted capacity by 2,019 tracks, none over the full one). The global routes had no
antenna violation, and 105,194 fill cells without decap went in before detailed routing,
which ended with 0 violations and 0 antenna violations. Signal wire is 3.71 m, from
0.75 m on Metal2 to 1.07 m on Metal3.

========================== ============== ============== =============
Figure at 7.3 ns           Global route   Extracted      Sign-off
========================== ============== ============== =============
Setup WNS, slow            +0.481 ns      +0.660 ns      +0.482 ns
Setup WNS, fast                           +1.676 ns      +1.681 ns
Hold WNS, slow             +0.083 ns      +0.152 ns      +0.199 ns
Hold WNS, fast                            +0.066 ns      +0.071 ns
TNS                        0              0              0
========================== ============== ============== =============

The flow's own extraction reads setup about 0.18 ns better than the sign-off's at the slow
corner. Read with the sign-off's parasitics, the flow's timer gives the sign-off's figures
to the picosecond. The worst path by the sign-off now runs inside the queue manager of
channel 1, from ``u_channel1.u_queue_manager.task_state[1]`` to
``u_channel1.u_queue_manager.complete_residual[9]`` (+0.482 ns).

On the earlier RTL (39,276 cells), before the tap buffer, the worst path was the nexus
table read of channel 1 at +0.330 ns, whose macro was clocked only 0.56 ns ahead of its
capture register because its clock pin was the latest of the SRAM pins (1.12 ns against a
mean of 1.00 ns).

Sign-off
--------

``signoff run signoff/scsi_engine.toml --only slack,electrical,clocks`` passed all three
(39, 19 and 16 items) on the layouts of both RTL states: setup +0.330 ns and hold +0.054 ns
on the earlier one, setup +0.482 ns and hold +0.071 ns on the last. The whole run on the
last layout took 36 minutes, 30 of them in DRC, and ended in SIGNOFF FAIL with 23 checks
passed:

================================================ ================================================
Checks                                           Result
================================================ ================================================
placement, macros, grid, routing, antenna        pass; utilization 59.6%, 0 router violations
drc, lvs                                         pass; 0 markers (density not checked), LVS clean
                                                 with the SRAMs as the kit's black boxes
slack, clocks, electrical, corners, parasitics   pass; setup +0.482 ns, hold +0.071 ns, port skew
                                                 84 ps, clock slew 65 ps
sdc, constrained, exceptions                     pass
power, ir                                        pass; 73.1 mW, static drop 0.115% (1.4 mV), fed
                                                 at every TopMetal1 pin shape
rtl, equiv                                       pass; 94 of 27,655 compare points rest on
                                                 20,000 random cycles
design, size, lock, goals                        pass; ``stream_permille`` 1000,
                                                 ``credit_loop_cycles`` 4
bench, coverage, mutants, gatesim                fail; ``test=ordering,seed=3`` reads word 0 of
                                                 tag 5 on channel 0 as 00005a00 where 00009500
                                                 is expected, on the RTL and both netlists
structure                                        fail; 6 unread inputs (``csr_addr[0]``,
                                                 ``csr_addr[1]``, ``csr_wdata[5]``, ``[6]``,
                                                 ``[14]`` and one more) not listed as allowed
crossings                                        fail; 78 crossings without a ``[[crossing]]``
                                                 entry, among them both resets into their
                                                 synchronizers
record                                           fail; runs/signoff.csv has no row yet
================================================ ================================================

The synthesized netlist was written again by another make call 19 minutes into this run,
after every check that reads it had finished.

What-if at 7.0 ns
-----------------

``make what-if SIGNOFF_PARASITICS=build/signoff/backend/parasitics`` times the routed base
at 7.0 ns with the sign-off's parasitics and then lets setup repair try it:

=============================== ==============
Figure                          Value
=============================== ==============
Setup WNS, slow                 +0.191 ns
Setup TNS                       0
Failing setup endpoints         0
Hold WNS, fast                  +0.071 ns
Cells touched by a trial repair 0
ECO allowance (4% of 49,993)    1,999 cells
=============================== ==============

The worst paths at 7.0 ns are the queue manager's ``task_state[1]`` to
``complete_residual[9]`` (+0.191 ns) and the context cache's ``active_pointer[0]`` to
``active_pointer[31]`` in channel 0 (+0.217 ns). The earlier RTL gave +0.039 ns at 7.0 ns
on the nexus read, so the margin moves with the RTL by more than it now holds in hand.

Last rerun
----------

The RTL changed once more (39,468 cells and 8,022 registers after synthesis) and the flow
was run again from the floorplan on the netlist that another make call had synthesized.
The branch search gave 0.692 and 0.705 ns at the tree, and the routed layout measures
0.648 ns of advance at the slow corner and 0.253 ns at the fast one. The port registers
stay within 83 ps of the mean. The sign-off's slack, electrical and clocks checks passed
with setup +0.554 ns and hold +0.083 ns at 7.3 ns. At 7.0 ns, with the sign-off's
parasitics, setup WNS is +0.264 ns, on the read of queue table C in channel 1 into
``u_channel1.u_queue_manager.queue_c_row[58]``, and no endpoint fails, so a trial repair
touches no cell. The whole sign-off run of this layout took 38 minutes and ended in
SIGNOFF FAIL with 27 checks passed. Bench, coverage, mutants and gatesim now pass on the
corrected RTL, DRC found 0 markers and the static drop is 0.125%. Only three checks fail:
structure and crossings as above, and record, since runs/signoff.csv has no row.

Not checked
-----------

* The SRAM outputs carry a Liberty capacitance limit of 6.4e-14 pF, which no load meets,
  so design repair reports 382 drivers over it (``A_DOUT`` and ``B_DOUT``). The sign-off's
  electrical check passes them.
* The flow's what-if does not reroute: the trial repair found nothing to change.
