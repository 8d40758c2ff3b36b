Functional patch of release 1.2's base
======================================

``make patch`` now builds a late RTL change into the base of the last release in
``flow/releases.mk``, release 1.2 (commit 8539596). ``make release-base`` takes every file of that
commit from the history into ``build/release_1.2/source`` and runs that tree's own ``make route``
into ``build/release_1.2/build``, so the base is the one that release 1.2's flow built, whatever
this tree's flow becomes. The patch's RTL is synthesized by the same tree's make, with release
1.2's synthesis script, constraints and settings, and its cones are compared with release 1.2's
own synthesis. The layout steps are the stage's own, as in ``runs/patch_01.rst``.

Release bases
-------------

Both releases were rebuilt with ``THREADS=4`` (their own builds ran with 8) and came out byte for
byte as their builds of record. Release 1.1's build kept only its hand-off, whose GDS and netlist
are the base's ``9_final.gds`` and ``9_final.v`` (``runs/release_03.rst``).

======== ========================= ============= ================= =========
Release  File                      SHA-256       Of record         Run time
======== ========================= ============= ================= =========
1.2      ``synth/scsi_engine.v``   ``c9523611``  the same          2 min 23 s
1.2      ``9_final.def``           ``23dd510b``  the same
1.2      ``9_final.gds``           ``4f02a83c``  the same
1.1      ``9_final.gds``           ``f3f439c6``  the same          2 min 44 s
1.1      ``9_final.v``             ``33925e7f``  the same
1.1      ``9_final.def``           ``b0f6c8ec``  not recorded
1.1      ``synth/scsi_engine.v``   ``0d73c0ee``  not recorded
======== ========================= ============= ================= =========

The rebuild of release 1.1 that release 1.2's ``make signoff`` made, from 784b434's RTL under
release 1.2's flow, was not release 1.1's layout. Its synthesis was the same, but release 1.2's
setup margins and its repair of slews and setup on the routed wires changed the rest (GDS
``31282129``, netlist ``65d6add1``). The frozen check of release 1.2 still holds, because we ran
it again (``--only frozen``) with release 1.1's true base against release 1.2's, and pins and
outline kept with 0 changes. The same check of a copy of release 1.2's own base against the
rebuilt one found no cell, net or wire changed.

Trials
------

The trial changes of ``runs/patch_01.rst`` were not kept, so we made two new ones of the same kinds
in ``rtl/credit_counter.sv``, each in a copy of the RTL given by ``PATCH_RTL``. Trial 1 lowers the
L_Q threshold's constant and delays the wrong-phase error by a register with reset::

    -    assign lq_threshold_next = $signed({2'b00, offset_q}) + 10'sd5
    +    assign lq_threshold_next = $signed({2'b00, offset_q}) + 10'sd4
    +            wrong_phase_q  <= wrong_phase;
    -            error_q        <= overrun | wrong_phase;
    +            error_q        <= overrun | wrong_phase_q;

Trial 2 makes ``out_ready`` combinational and takes the overrun compare through a register
without reset::

    -            out_ready <= grant_out ? (out_words_plus > 5'd1) : (out_words_plus != 5'd0);
    +    assign out_ready = out_words != 4'd0;
    -    assign overrun     = (offset_q != 8'd0) & (lead > offset_q) & ~bus_free;
    +    assign overrun     = (offset_q != 8'd0) & lead_over_q & ~bus_free;
    +    always_ff @(posedge clk) begin
    +        lead_over_q <= lead > offset_q;
    +    end

Each ran as ``make patch patch-equivalence patch-signoff THREADS=4 PATCH_RTL=... PATCH_RUN=...``.
The cone comparison took 72 and 76 s, and settled by proof the 7,440 and 7,471 endpoints whose
cones synthesis had restructured. ``patch-signoff`` took 8 minutes for each, side by side.

=============================================== ==================== ====================
Figure                                          Trial 1              Trial 2
=============================================== ==================== ====================
Registers changed / added / removed             22 / 2 / 0           38 / 2 / 2
New cells of the cones, tie cells               113, 0               142, 2
Largest move from the aim                       57.6 um              107.8 um
Cells added, removed, resized, moved, share     145, 91, 0, 0;       200, 149, 0, 0;
of the 57,164 instances                         0.41%                0.61%
Spares added by the stage                       0 (504 in the base)  0 (504 in the base)
Router violations, antenna nets                 0, 0                 0, 0
Setup / hold, slow / fast, flow's extraction    +0.325 / +0.086 ns   +0.196 / +0.086 ns
with the fill (base +0.325 / +0.086 ns)
Equivalence with the new synthesis              proved               proved
``make patch-signoff`` (slack, electrical,      PASS, setup +0.377,  PASS, setup +0.376,
frozen, equiv, placement, routing)              hold +0.074 ns       hold +0.074 ns
Frozen figures: nets rerouted                   341                  522
=============================================== ==================== ====================

Trial 1 leaves the base's worst paths as they were. In trial 2 the worst path is new, from
``u_fifo_control.out_count[8]`` of channel 1 through 13 cells of the patch to
``u_iu_framer.reserved[3]``, at +0.196 ns with the fill. The sign-off's timing passes over
the fill and reads +0.376 ns.

Open nets after the repair on the extracted wires
-------------------------------------------------

Trial 1's first run stopped at the final step, whose extraction found 23 nets whose metal did
not reach all their pins. The routing step's report had said nothing was wrong::

    repair_extracted_1 before setup_wns_ns 0.375 hold_wns_ns 0.078, after setup_wns_ns 0.375 hold_wns_ns 0.078, cells added 0, resized 0, removed 0
    router_violations 0

Release 1.2's base has its own worst path at +0.375 ns on the routed extraction, under the
patch's aim of 0.5 ns (setup and fill margins), so the repair round on the extracted wires runs
on every patch. It tried cells on 23 nets, took their wires off, kept the cells as they were, and
the step then left the loop without routing again. The step now runs the router after every
round, and both trials routed with no open net.

Not checked
-----------

- The patched databases had six of the sign-off's checks, not the whole sign-off. The bench did
  not run on the trial RTL, whose changes alter the credit loop's behaviour on purpose.
- The patch's layout steps (fill, final extraction, their settings and the constraints) are this
  tree's, not release 1.2's. They are the same today. Once the flow's fill or constraints change,
  a patch of release 1.2 will be filled and timed by the new ones.
- No timing ECO round at 7.0 ns was run on the patched databases.
- Registers that a change renames must be listed by hand (``runs/patch_01.rst``).
- A new tool version changes the rebuilt bases, which then stop ``make release-base``, the frozen
  check and the patch until ``flow/releases.mk`` is renewed.
- The trials are not those of ``runs/patch_01.rst``, so the two records compare only in kind.
