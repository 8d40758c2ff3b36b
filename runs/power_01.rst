Where the workload power goes
=============================

The sign-off puts release 1.2's base at 80.68 mW at the typical corner, on the bench run
``+test=workload +seed=1`` at 7.3 ns, and the ECO database at 84.12 mW on the same run at 7.0 ns.
Half of it is the registers' clock pins, and three quarters of that comes from registers whose
clocks run while they hold. We broke both figures down from the sign-off's own outputs of release
1.2's run ``release_04`` (``/var/cache/ibadan-spe/rel12_build/signoff/full`` and ``.../eco_full``),
with the targets of ``scripts/power.mk`` on 3 threads::

    make -f Makefile -f scripts/power.mk power-breakdown THREADS=3 \
        POWER_RUN=/var/cache/ibadan-spe/rel12_build/signoff/full                  # 72 s
    make -f Makefile -f scripts/power.mk power-breakdown THREADS=3 \
        POWER_RUN=/var/cache/ibadan-spe/rel12_build/signoff/eco_full              # 73 s
    make -f Makefile -f scripts/power.mk power-breakdown-fails THREADS=3 \
        POWER_RUN=/var/cache/ibadan-spe/rel12_build/signoff/full                  # 4 s

``flow/power_split.tcl`` loads the cells' typical Liberty and the run's copies of the macros', the
DEF that the run wrote of ``final.odb``, and the run's typical SPEF, port loads and activity. It
gives every instance the sign-off's own figure, to the last digit of ``instances.tsv``. It then
holds every register pin but the clock at zero toggles, each at its duty, and takes the registers'
internal power again, which is the clock pin's share. The memories get the same treatment with
their enables low. ``scripts/sram_access_probe.sv`` is bound into ``scsi_channel`` and compiled
with ``rtl/files.f`` and ``tb/files.f`` as they are, in the bench run of ``tools/sim.mk`` with the
plusargs of the sign-off's own activity run. ``scripts/power_breakdown.py`` puts it together::

    power split: 64 s
    memory accesses: +test=workload +seed=1 +period_ns=7.3
    power_breakdown: pass, the groups add up to 80.680 mW, 0.000 % from the sign-off's 80.680 mW
    power_breakdown: pass, the groups add up to 84.122 mW, 0.000 % from the sign-off's 84.122 mW

Groups
------

================================= =============== ===============
Group                             Base, 7.3 ns    ECO, 7.0 ns
================================= =============== ===============
Clock tree: buffers and inverters 18.604 (23.1%)  19.403 (23.1%)
Clock tree: clock gates           0.042           0.044
Clock tree: registers' clock pins 39.417 (48.9%)  41.102 (48.9%)
Registers, the rest               3.746 (4.6%)    3.905 (4.6%)
Combinational logic               3.603 (4.5%)    3.751 (4.5%)
SRAM macros                       15.253 (18.9%)  15.902 (18.9%)
Leakage                           0.014           0.014
Total, mW                         80.680          84.122
================================= =============== ===============

The ECO database does the same work in 4% less time, and every group grows by that ratio. The clock
tree is the 1,619 buffers and 17 clock gates that the clock ports reach without passing a register
or a memory. The sign-off's clock group holds 1,199 cells more, on the memories' read data, because
the timer's clock network follows the macros' clock-to-output arcs. Those take 0.001 mW and count
as logic here.

Units
-----

Registers, memories and clock gates belong to the unit of their hierarchical name, by the prefixes
in ``scripts/power_breakdown.py``. Every other cell goes to the units of the registers, memories
and clock gates that its fanout reaches, shared in proportion to how many it reaches in each. That
rule shared 5,012 cells. A cell whose fanout reaches only ports takes its fanin's units in the same
way (443 cells). The base, in mW:

================= ========= ===================== =========
Unit              Channel 0 Channel 0, clock tree Channel 1
================= ========= ===================== =========
queue manager     11.164    11.067                11.044
context cache     0.758     0.756                 0.763
bus sequencer     0.236     0.234                 0.217
host command port 1.796     1.791                 1.797
host data port    4.468     3.649                 4.453
IU framer         3.578     2.942                 3.601
IU deframer       2.540     1.918                 2.550
FIFO control      2.431     2.026                 2.407
ready buffer      2.393     2.127                 2.363
xcvr port         1.349     0.911                 1.413
credit counter    0.563     0.482                 0.564
SRAMs             8.127     0.189                 8.082
channel control   0.030     0.030                 0.029
Total             39.434    28.124                39.284
================= ========= ===================== =========

The shared logic takes 1.962 mW: the register file 1.581, the register port 0.319 and reset control
0.062. Channel control is the enable delay and the control clock gate.

Memories
--------

A read counts as used when the consumer's register loads its data in the cycle after the read edge,
in which it is valid on the macro's output. The consumers are the framer's ``host_word`` while
``fetch_returning`` is high (the deframer's stored L_Q records a cycle later through
``host_word``), the host data port's ``captured_word`` while ``returning_valid`` is high for a FIFO
word, and the queue manager's row registers and ``nexus_row`` at edges where its control clock
runs. Both channels count the same, 18,937 cycles each:

=============================== ===== ================= =============== ====== ===== ==== ===== =============
Memory, in each channel         Ports Enables of a port Share of cycles Writes Reads Used mW    pJ per access
=============================== ===== ================= =============== ====== ===== ==== ===== =============
``u_fifo_out``                  A, B  8,192             0.433           8,192  8,192 all  3.67  30.1
``u_fifo_in``                   A, B  8,192             0.433           8,192  8,192 all  3.67  30.1
``u_queue_a`` and ``u_queue_b`` A     8                 0.0004          4      4     all  0.046
``u_queue_c``                   A     12                0.0006          8      4     all  0.047
``u_nexus``                     A     542               0.029           267    275   all  0.143 25.5
=============================== ===== ================= =============== ====== ===== ==== ===== =============

A FIFO access costs 30.1 pJ, close to the mean of a read and a write in the macro's Liberty (26 and
33 pJ), so the FIFOs' 14.7 mW is the words that the workload moves. With every enable low a FIFO
takes 0.11 mW. The workload drops no read. Other bench runs do, which shows that the count can
tell: channel 0's outbound FIFO used 70 of 581 reads in ``+test=lq_errors +seed=15`` and 218 of 611
in ``+test=errors +seed=6``.

Shares that a change could cut
------------------------------

==== ======================================== ============== ==============
Rank Share                                    Base           ECO
==== ======================================== ============== ==============
1    Clock pins of registers that hold        30.28 (37.5%)  31.57 (37.5%)
2    Leaf clock buffers behind no gate        9.02 (11.2%)   9.41 (11.2%)
3    Upper clock tree behind no gate          4.48 (5.5%)    4.67 (5.6%)
4    SRAM clocks in cycles without an access  0.59           0.61
5    SRAM reads whose data is dropped         0              0
==== ======================================== ============== ==============

Of the 7,324 registers on a free-running clock, 5,418 change their output in fewer than 1% of its
cycles. Most are wide registers loaded under an enable, which synthesis builds as a multiplexer in
front of the flop. The queue manager's holding registers take 7.69 mW in each channel, among them
its L_Q and select queues, table rows and message words. The framer's CDB, the host data port's
output queue, the FIFO control's IU marks and the host command port's beats follow. The queue
manager runs on the control clock, whose gate opens while the channel is enabled, so it runs
through the whole workload. Clock gates on those enables, from synthesis or in the RTL, would stop
these clock pins. The leaf buffers that drive them would then sit behind the gates too, and the
share of the upper tree counts the holding registers below each buffer in the same way. The shares
are upper bounds, since every gate costs its own cell and enable logic.

Not checked, and weaknesses
---------------------------

The split runs in OpenROAD, as the sign-off's power does. The router gave the same registers
23.5 mW of internal power against the sign-off's 42.2 mW, and 21.3 mW for the clock pins against
39.4 mW, and the breakdown refused its split (``power_breakdown: FAIL the split's power differs
from the sign-off's by 18.794 mW in all``). The cell's clock pin has one energy table for each
state that holds the output, each about 0.011 pJ per edge, and one table without a condition. The
router takes the table of the state, and the sign-off's timer appears to add the table without a
condition to it: a register on the core clock gets 5.4 uW for its clock pin on average, where the
router gives 2.9 uW. If so, about 18 mW of the sign-off's 80.68 mW is counted twice, and every
clock pin figure above is nearly twice what the Liberty means. The sign-off's figure was broken
down as it stands. The router's split was run with the same target and
``POWER_SESSION='$(LAYOUT)' POWER_DIR=build/power/full_router`` (15 s, refused as above).

The ECO database's probe ran at 7.0 ns, 18,943 cycles, with the same counts. The activity comes
from a run without cell delays, so glitches are left out, as the sign-off's note says. The probe
counts on the RTL, the activity on the routed netlist. The FIFO enables agree (8,192 of 18,937
cycles, against a duty of 0.4326 in the activity). A cell shared among units is split by the count
of registers, not by their load, and a clock gate counts as one register for the buffers above it.
Spare, fill and tap cells go to the top.
