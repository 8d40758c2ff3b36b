First whole sign-off runs of the base
=====================================

Three whole runs of ``signoff run signoff/scsi_engine.toml`` judged the routed base at
7.3 ns. They decided the last configuration entries and showed that the layout needs no
change for sign-off.

First run (RTL of d708a10)
--------------------------

Every timing, layout and deck check passed: slack, clocks, electrical, routing, antenna,
grid, IR, DRC and LVS. These failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 78 crossings with no [[crossing]] entry
    FAIL  bench        15 of 16 items passed
            fail run/test=ordering,seed=3: ... read word 0 of tag 5 is 00005a00, expected 00009500

The unread inputs are the byte address bits below the word and reserved write-data bits,
which the register map ignores, so they went under ``[[allow]]``. The crossings are the
register port's request and acknowledge, its held address and data, and the two resets;
each went under ``[[crossing]]`` with its scheme, and both checks then passed on their own
(``--only crossings,structure``). The bench failure was a design fault (a reloaded data
L_Q answered after its 8-cycle bound), fixed in 4ce3371, and with it coverage, mutants and
gatesim, which failed on the same run.

Second run (RTL of ea2cb6d)
---------------------------

The run ended ``SIGNOFF PASS scsi_engine: 29 passed``, with setup +0.488 ns and hold
+0.041 ns, 97.1% of lines and 96.1% of branches covered, and mutants caught at 96.7% and
90.0% in control logic. It is not taken as the sign-off of a commit, because the bench
sources and one RTL file were edited in the working tree while it ran, so the inputs that
its report lists are not those of any one commit. Its figures are not recorded.

A bench case added during that run then found a design fault (a waiting L_Q overwritten
by the next one while the completion stream is held), fixed in 0895377. The third run was
made from a clean clone of that commit, as every later whole run is.

Third run (0895377)
-------------------

The run took 35 minutes at 8 threads, after ``make route own-checks`` in the clone. It
ended::

    PASS  drc          3 of 3 items passed, 2077 s
    SIGNOFF PASS scsi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================= =============== ===============
Figure                                    Second run      Third run
========================================= =============== ===============
Cells after synthesis                     39,413          42,250
Placed cells, without fill                51,064          53,014
Utilization, final                        59.8%           59.4%
Setup slack, slow corner, ``func``        +0.488 ns       +0.340 ns
Hold slack, fast corner                   +0.041 ns       +0.028 ns
Clock skew, port register skew            223 ps, 57 ps   187 ps, 73 ps
Clock slew at typical                     63 ps           66 ps
Power at typical, workload                73.6 mW         77.4 mW
Static IR drop, worst rail                0.13%           0.08%
Lines and branches covered                97.1%, 96.1%    97.3%, 96.2%
Mutants caught, all and control           96.7%, 90.0%    96.7%, 85.0%
========================================= =============== ===============

Its figures are in ``runs/signoff.csv``, written by ``--record``. The L_Q queue costs
setup slack at the slow corner, but the worst path is still an SRAM read.

Four mutants survive, within the bars (26 of 30 and 14 of 20 are needed)::

    survivor 14 (all): rtl/scsi_channel.sv:84: u_register_file.enable[0] inverted in
        'enable || |enable_delay', in the logic of u_channel0.u_control_gate.enable
    survivor 92 (control): rtl/queue_manager.sv:1457: events_clear stuck at 0, in the
        logic of u_channel1.u_queue_manager.disconnect_pending
    survivor 97 (control): rtl/iu_deframer.sv:309: data_in_done is never reset
    survivor 106 (control): rtl/queue_manager.sv:872: lq_take stuck at 0 as the condition
        of 'if (lq_take && i < LQ_DEPTH - 1)', in the logic of lq_queue_status

For 14 and 92 no case at the ports was found: 14 only delays the channel's start after
ENABLE by a cycle, which the specification does not bound, and 92 only costs an idle cycle
after a bus reset in which nothing can be waiting. 97 and 106 are new with the L_Q queue
and still need a case. The notes of the run also say what it left out: the netlist was
compared with scan held off, 96 of 29,161 compare points of the RTL check rest on random
cycles (the deframer's CRC state), and ``core_rst_n``'s test-mode entry is taken on its
reason.
