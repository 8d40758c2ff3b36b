Functional patch of release 1.1's base
======================================

``make patch`` builds a late RTL change into release 1.1's routed, filled base
(``build/scsi_engine_r11``, which ``make release-base`` rebuilds from commit 784b434's RTL).
It synthesizes the working tree's RTL with the project's script, compares every register's
fan-in cone with the base's layout netlist (structurally first, and by an SMT solver where
synthesis restructured a cone), and copies the cones that differ into the database with fresh
names. Cells left driving nothing are swept. New cells are placed beside their cones and
legalized with every base cell locked, the spares are added, a repair sizes and buffers only
new cells, the touched nets are routed incrementally with antenna repair, and the fill, the
final database and the GDS follow as in the base flow. ``make patch-equivalence`` and
``make patch-signoff`` judge the result.

Trials
------

Two throw-away changes in a copy of the RTL showed the stage working:

=============================================== ==================== ====================
Figure                                          Trial 1              Trial 2
=============================================== ==================== ====================
Change                                          a constant of the    a register made
                                                credit loop, and a   combinational, a new
                                                new register         register without
                                                                     reset
Registers changed / added / removed             22 / 2 / 0           34 / 2 / 2
Cells added, removed, resized, moved (spares    295, 0.53%           237, 0.43%
apart), share of the 55,614 instances
Router violations, antenna nets                 0, 0                 0, 0
Setup / hold, slow / fast, flow's extraction    +0.359 / +0.058 ns   +0.367 / +0.059 ns
Equivalence with the new synthesis              proved               proved
``make patch-signoff`` (slack, electrical,      PASS                 not run
frozen, equiv, placement, routing)
=============================================== ==================== ====================

The L_Q store
-------------

The fix of review finding R15 does not fit. The cone comparison found 1,670 registers whose
next state differs, 208 new registers and 100 removed ones (the deframer's parsed L_Q fields
were renamed), and the cones needed 8,178 new cells. The store's select sits in front of the
control's L_Q queue entries, and the control's waits for the store change the enables of its
task engine and context cache, so most of those registers really take new logic, and each
copied cone brings its whole fan-in. Placed beside their cones with every base cell held, the
new cells moved up to 221 um from their aims, and the repair took setup from -11.8 to -1.8 ns
at placement. The patch ended with 19,498 cells changed (35% of the instances with the spares)
and missed setup by 3.6 ns and hold by 0.014 ns, against the 4% that the timing ECO is held to.
Release 1.2 is therefore built from synthesis on release 1.1's floorplan, pins, outline and
clock tree settings.

These figures are from the stage's run on the RTL of the store before its open records were
replayed early (commit b09b93d's deframer), whose cones differ from the final RTL's in the
deframer alone.

Not done: a map of the renamed registers (``PATCH_RENAMES``), which would shrink the count but
not the timing, and a timing-driven incremental placement, which a patch of this size would
need. The stage's new flops join the clock leaf nearest them without rebalancing the tree.
