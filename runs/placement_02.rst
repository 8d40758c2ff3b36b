Flow checks and the SRAM clock advance at placement
===================================================

This run added the checks that stop the flow after global placement, and put the planned
advance of the SRAM clocks into the timing that repair and the placement reports see.

Flow checks
-----------

``flow/check_flow.tcl`` reads the globally placed DEF with the constraints of one mode and
fails on any of four faults: an endpoint that check_setup finds unconstrained or unclocked,
an SDC query (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``) of a
pattern that finds nothing, a macro that is not fixed inside the core on the manufacturing
grid or that overlaps another, and a supply pin that is not on VDD or VSS or a grid that is
not in one piece. ``make place`` runs it in ``func`` and ``shift`` and does not go on to
detailed placement when it fails. ``make check-flow-fails`` applies each patch of
``tests/cases`` to a copy of the constraints or of the placed DEF and expects the check to
refuse it for its own reason:

======================== ============================ =================================================================
Case                     Patch                        Refused with
======================== ============================ =================================================================
unconstrained_output     host output delays removed   ``unconstrained endpoints: host0_cmd_ready`` (200 outputs)
unmatched_port           ``reg_rst_n`` misspelt       ``constraint matches nothing: get_ports reg_reset_n``
overlapping_macro        queue B moved onto queue A   ``macros u_channel0.u_queue_a.u_macro and u_channel0.u_queue_b.u_macro overlap``
open_supply              ``VDDARRAY!`` left off VDD   ``supply pin u_channel0.u_queue_a.u_macro/VDDARRAY! is not on VDD`` (12 pins)
======================== ============================ =================================================================

On the real design check_setup lists two endpoints as unconstrained, the data pins of the
first stages of ``u_reset_control.u_core_pin_sync`` and ``u_reset_control.u_hold_sync``.
Their source is ``core_rst_n``, which has no input delay, so only the ``set_max_delay``
bound of 7.0 ns times it (6.64 ns of slack at the slow corner). The check therefore passes
an endpoint that a constrained path reaches, and lists it in its report::

    mode func
    bounded only by an exception: u_reset_control.u_core_pin_sync.first_stage$_DFF_P_/D
    bounded only by an exception: u_reset_control.u_hold_sync.first_stage$_DFF_P_/D
    macros 12
    failures 0

The sign-off's ``constrained`` check passes the same two ports with a note that they are
timed by ``set_max_delay`` alone.

SRAM clock advance
------------------

The clock tree will clock the SRAMs about 0.7 ns ahead of the registers at the slow corner.
Before the tree the clocks are ideal, so without a model of the advance, repair and the
reports saw the SRAM read paths 0.7 ns too short and the SRAM input hold 0.7 ns too tight.
``flow/sram_clock_advance.tcl`` now gives every connected SRAM clock pin a latency of
-0.7 ns (``SRAM_CLOCK_ADVANCE``) while ``clock_tree_built`` is unset. It is sourced after
the constraints in every stage before the tree, and sign-off never reads it. The paths show
it on the clock side::

     -0.700   -0.700   clock network delay (ideal)
      0.000   -0.700 ^ u_channel1.u_nexus.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
      5.441    4.741 ^ u_channel1.u_nexus.u_macro/A_DOUT[18] (RM_IHPSG13_1P_256x32_c2_bm_bist)

Both rows of the first table are whole ``make place`` runs on the same RTL (40,994 cells
after synthesis), at the slow corner with ideal clocks and placement wire estimates:

=========================== ============= ============= ================ =============
Run                         WNS at 7.3 ns WNS at 7.0 ns TNS at 7.0 ns    Worst hold
=========================== ============= ============= ================ =============
Without the advance         +0.371        +0.080        0.000            -0.683
With the advance            +0.870        +0.579        0.000            +0.021
=========================== ============= ============= ================ =============

Without the advance the worst path at 7.0 ns was the read of queue table C into
``u_channel1.u_queue_manager.queue_c_row[62]``. With it, the worst is the nexus table read
into ``u_channel1.u_queue_manager.nexus_row[18]`` at +0.579 ns, and the SRAM input hold
that was -0.683 ns is met before any delay cell. TNS is 0 at both periods in both runs.

The RTL then changed (39,276 cells and 7,950 registers after synthesis). On its placement,
with the advance, WNS is +0.876 ns at 7.3 ns and +0.585 ns at 7.0 ns and the worst hold is
+0.044 ns. Taking the advance back out of the reports of that same placement gives
-0.112 ns WNS and -0.515 ns TNS at 7.0 ns (10 endpoints) and -0.656 ns of hold.

Not checked
-----------

* The fast corner is not timed before the tree.
* The congestion at the channel mouths is as before: 613 guides cross the west mouth of
  channel 1, against 384 adjusted tracks, and the global router still finds room everywhere.
