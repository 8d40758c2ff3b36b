Hand-off timing views, one corner a session
===========================================

The hand-off writes a Liberty view of the block for each corner (slow, typ, fast) and checks
it against flat timing of the same corner. The sign-off's tool traps (``closing``, section
Partitions) warn that a view written with several corners loaded can take the slow corner's
figures, so that a fast view with the slow clock-to-output hides hold misses at the top. We
checked release 1.2's views for this, made the check refuse such views, and held the hand-off
abstract to release 1.2's. Every run below is on release 1.2's routed databases (commit
8539596), copied into the build folder, with ``THREADS=4``.

Views of release 1.2
--------------------

Release 1.2's flow already wrote every view in a session with one corner loaded, and its view
check timed each corner in sessions of its own, flat and view apart. Its logs read only the
corner's own Liberty, and its fast view has the fast clock-to-output. The recipe of a view now
fails unless the session's log names its own corner as the only one loaded::

    handoff: corners loaded: fast

``make handoff-all`` gave views, parasitics, constraints, netlist, abstract and GDS of both
databases byte for byte equal to release 1.2's (every SHA-256 of the manifest), so every port
slack of the new views equals release 1.2's.

A fast view from two corners
----------------------------

We wrote the base's fast view with the slow corner loaded ahead of it, as a flow with
``CORNERS = slow fast`` would. Here the clock-to-output arcs stayed those of the fast corner,
but both clocks took the slow corner's minimum period:

============================== =============== =============== ===============
Fast view of the base          One corner      Two corners     Slow view
============================== =============== =============== ===============
Clock-to-output, earliest      0.492 ns        0.492 ns        1.192 ns
Clock-to-output, latest        1.508 ns        1.508 ns        3.815 ns
Minimum period, ``core_clk``   2.831 ns        6.984 ns        6.984 ns
Minimum period, ``reg_clk``    1.941 ns        4.380 ns        4.380 ns
============================== =============== =============== ===============

Clock-to-output is read from the views' tables at 0.015 pF (the constraints' output load) and
the fastest clock edge. The port check passed this view, with 1,456 port slacks within 1.1 ps
of flat timing, because port slacks do not see the minimum period. At 7.3 ns a top's period
check still passes on this view, but with 0.32 ns of margin at the fast corner where the block
has 4.47 ns.

The view check therefore also compares each clock's minimum period. The flat figure is the
period less the worst setup slack between that clock's own registers and SRAMs. The model
writer's figure lay between the flat figures with and without clock reconvergence pessimism
removal, up to 9.5 ps above the flat one with it (base, slow corner, on the path from the SRAM
``u_channel1.u_queue_c`` into ``queue_c_row[62]``), so the tolerance is 25 ps.

========== ======== ============================= ============================= ================
Database   Corner   Port slacks, largest gap      Minimum periods, largest gap  Against 1.2
========== ======== ============================= ============================= ================
base       slow     1.7 ps                        9.5 ps                        equal
base       typ      1.3 ps                        2.9 ps                        equal
base       fast     1.1 ps                        2.2 ps                        equal
ECO        slow     1.7 ps                        3.5 ps                        equal
ECO        typ      1.3 ps                        2.9 ps                        equal
ECO        fast     1.0 ps                        2.2 ps                        equal
========== ======== ============================= ============================= ================

Refusals
--------

``make check-views-slow-delays-fails`` feeds the check two fast views with slow delays, and
passes only when each fails for its own reason. The base gave::

    FAIL .../two_corners_periods.txt: core_clk minimum period: 2.8309 ns, against 6.9837 ns, gap +4.1528 ns
    FAIL .../two_corners_periods.txt: reg_clk minimum period: 1.9392 ns, against 4.3802 ns, gap +2.4410 ns
    check-views-slow-delays-fails: refused as it must
    FAIL .../slow_outputs.txt: csr_ack hold: 0.419 ns, against 1.0861 ns, gap +0.6671 ns
    check-views-slow-delays-fails: refused as it must

The ECO database gave the same, with 6.8163 ns against 2.8305 ns for ``core_clk``. The second
view is the fast view with the slow view's clock-to-output arcs on all 363 outputs
(``scripts/output_arcs.py``). It failed on 726 port slacks, setup and hold of every output.
``make check-views-fails``, ``make check-handoff-sdc-fails`` and ``make check-handoff-lef-fails``
refused their cases on both databases as well.

Abstract
--------

``make check-handoff-lef`` compares the SHA-256 of the hand-off LEF, with its 4,048 ANTENNA
lines left out, with release 1.2's, ``8124b40318cc088d1e389ef07c3eae3d8e4e6cd2c5682227ac3d45008711d3b9``.
Both databases' abstracts matched. A copy with ``core_clk``'s pin moved by 5 nm failed::

    FAIL .../moved_pin.lef: SHA-256 without its 4048 ANTENNA lines is a58f6186..., release 1.2's is 8124b403...

``make abstract-trial`` on the base's abstract passed its 8 checks.

Run times
---------

``make handoff-all`` took 16 minutes from an empty hand-off folder (base 473 s, ECO 485 s),
and the four refusal targets about 4 minutes a database.

Not checked
-----------

- The views' clock tree figures (``min_clock_tree_path`` and ``max_clock_tree_path``), which a
  top uses to balance its tree, are not compared with flat timing. They matched the one-corner
  view in the two-corner case above, but no check would see them drift.
- The flat side of the check reads the parasitics that the view's own session extracted, so a
  fault of that extraction reaches both sides alike.
- The digest of the abstract includes the writer's version line, so a new version of the
  layout tool fails the check although the geometry is unchanged.
- The trap named in the sign-off's notes, the slow clock-to-output in a fast view, did not
  appear in our tools. It is covered only by the case with the slow arcs put in by hand.
