Flow and releases
=================

The block is built from its RTL to three layout databases by one make flow. The base is
synthesized, placed, routed and filled at 7.3 ns, and a timing ECO round on the routed base gives
the ECO database at 7.0 ns. The 160 MHz grade is built by the same flow from synthesis on with
``core_clk`` at 6.25 ns, in a build folder of its own, and has no ECO round. All three are judged
by the project's own checks and by the machine's ``signoff`` command, and only its SIGNOFF PASS
counts as signed off. The Tools notes list the
synthesis, place and route, simulation and equivalence tools with their versions and the step
that each runs.

Flow
----

Synthesis maps the RTL and puts clock gates on the registers' enables. The layout then places the
macros and pins, builds the supply grid, swaps and stitches the eight scan chains, places and
repairs the cells with the spare clusters, builds the clock trees with the early SRAM clock
branch, and routes. The routed wires are extracted and repaired before the fill, which is the
last layout stage of each database. The ECO round repairs the routed base against the sign-off's
parasitics of its fill drawn as ground wires, and fills the result again.

Open tools do the rest. OpenROAD draws the placed picture and measures the clock arrival for the
hand-off constraints, and OpenSTA's ``sta`` reads those constraints as a chip would. KLayout
streams and merges the GDS, runs the stricter antenna deck and draws the routed pictures.
Verilator runs the bench as the sign-off does, and rumur checks the protocol models.

Make targets
------------

``.ci/run`` installs what the checks need and runs ``make ci``. ``build/`` may be a link to a
folder outside the checkout.

======================== ===========================================================================
Target                   Runs
======================== ===========================================================================
``make ci``              The landing test: sources, bench, coverage, mutants, four-state check, unit
                         bench, flow to placement with its checks, early sign-off and equivalence,
                         and the 160 MHz grade's early sign-off and equivalence
``make route``           Layout to GDS
``make route-160``       The 160 MHz grade's layout to GDS (``flow/grade_160.mk``), and
                         ``make place-160``, ``early-160``, ``equivalence-160``, ``check-floorplan-160``,
                         ``own-checks-160`` (scan shift, no TopMetal2), ``signoff-160``
``make path-classes``    The 20 worst setup endpoints at global route split into where their period
                         goes, and the worst of each class (``path-classes-160`` for the grade)
``make hold-buffers``    The final database's hold buffers, and those on paths within 0.3 ns of
                         setup (``hold-buffers-160`` for the grade)
``make release-base``    The latest release's base, built by its own commit's tree (``RELEASE=1.1``
                         for an earlier one), and ``make release-base-fails``
``make eco``             The timing ECO round on the routed base
``make eco-unchanged``   The ECO database's DEF and GDS against the base's, for a round that changed
                         nothing, and ``make eco-unchanged-fails``
``make patch``           The working tree's RTL built into the latest release's base as a functional
                         patch
``make handoff``         Views for the chip, and ``make check-views``, which compares them with flat
                         timing
``make handoff-all``     Views of the three databases, their checks and a manifest of the files
``make abstract-trial``  The abstract in a one-instance chip, with its pins routed and the TopMetal2
                         straps joined
``make fill-timing``     The flow's timing of the base with and without its fill
``make fill-cost``       The endpoints and layers where the fill costs setup slack
``make signoff``         Layout, own checks, the whole sign-off of the base and the ECO database side
                         by side and then of the 160 MHz grade, and their timing with the fill as
                         ground wires (``make fill-signoff-timing`` and ``fill-signoff-timing-160``)
``make density``         The kit's density rules on the three filled GDS, and each layer's figures
``make pictures``        The layout pictures of ``doc/``, after ``make signoff``, and
                         ``make pictures-fails``
``make clock-split``     ``core_clk``'s delay by stage and level at each corner, on a sign-off
                         run's parasitics (``CLOCK_SPLIT_RUN``, by default the last
                         ``make signoff``)
``make power-breakdown`` The workload power of a sign-off run by group, unit and memory
                         (``POWER_RUN=build/signoff/full`` by default), and
                         ``make power-breakdown-fails``
``make bench``           The bench runs in the four-state simulator
``make unit``            The data path's unit bench, and ``make unit-fails``, which runs it without
                         the R14 fix
``make unit-cells``      Cells per unit from a synthesis that keeps the units apart
``make model``           The three protocol models, and ``make model-fails``, which runs their
                         failing variants (both outside CI)
======================== ===========================================================================

Releases
--------

A release runs ``make signoff`` in a clean clone with an empty build folder, at a fixed
``THREADS``, then on that build ``signoff run --release`` of every configuration (each with its
own ``--out``, at most two side by side for memory), ``make density``, ``make handoff-all`` and
``make pictures``. It starts within the
first two hours of a working session, so that its record lands in the same session. The ECO
round's routing changes with the thread count, so a release is rebuilt at its own. Releases 1.0
to 1.6 ran at ``THREADS=8``.

Release bases
~~~~~~~~~~~~~

``make release-base`` builds a release's base again from its commit. Every file of that commit is
taken from the history into ``build/release_N/source``, and that tree's own make routes it into
``build/release_N/build``. The releases and the SHA-256 of their bases are listed in
``flow/releases.mk``, and a base that does not match stops the build. Release 1.2's synthesized
netlist, DEF and GDS and release 1.1's GDS and netlist come out byte for byte as their releases
built them (``runs/patch_02.rst``), and so do release 1.3's (``runs/release_06.rst``) and release
1.4's and release 1.5's (``runs/release_07.rst``), release 1.6's (``runs/release_09.rst``) and
release 1.7's (``runs/release_10.rst``). Release 1.0's commit builds as it did. The frozen check
holds the base and the 160 MHz grade to the rebuilt base of ``FROZEN_RELEASE``
(``flow/releases.mk``), the release before the tree's own layout, now release 1.7. In
release 1.5 the base was held to release 1.3's instead, since it was release 1.4's layout byte
for byte and the sign-off refuses a start that is the final layout itself.

The functional patch stage (``make patch``, ``eco/patch.mk``) builds a small RTL change into the
latest release's base. Release 1.6's RTL fixes were too large for it, so they were laid out by a
new run of the whole flow and a new ECO round, and the stage is in neither ``make signoff`` nor
CI. It last ran at commit 608daac, on release 1.2's base (``runs/patch_02.rst``). Release 1.7's
fix, one comparison in the queue manager, was laid out the same way, since the stage has not
run on release 1.6's base and the whole flow takes a few minutes.

A new tool version changes the rebuilt bases. They then stop ``make release-base``, the frozen
check and the patch until ``flow/releases.mk`` is renewed.

Release 1.2's record said that its tree rebuilt release 1.1's base byte for byte from that
release's RTL alone. Under release 1.2's flow that GDS in fact differed from release 1.1's
(SHA-256 ``31282129...`` against ``f3f439c6...``), while pins and outline were the same.

ECO rounds
~~~~~~~~~~

===================== ================ ================ ===================================== =============== ===========================
Round                 Run              Setup WNS / TNS, Setup WNS / TNS, slow, end            Hold WNS, fast, Instances added or changed
                                       slow, start                                            end             (allowance 4%)
===================== ================ ================ ===================================== =============== ===========================
1 (release 1.8)       ``release_10``   +0.369 ns / 0    +0.370 ns / 0 with the fill as ground +0.129 /        none of 52,193; the ECO
                                                        wires, +0.419 ns / 0 in the run of    +0.130 ns       database is the base
                                                        record
1 (release 1.7)       ``release_09``   +0.276 ns / 0    +0.323 ns / 0 with the fill as ground +0.128 /        2 resized and 1 moved of
                                                        wires, +0.407 ns / 0 in the run of    +0.130 ns       51,388 (0.006%)
                                                        record
1 (release 1.6)       ``release_08``   +0.149 ns / 0    +0.288 ns / 0 with the fill as ground +0.130 /        7 resized of 51,878
                                                        wires, +0.332 ns / 0 in the run of    +0.132 ns       (0.01%)
                                                        record
1 (release 1.4)       ``release_06``   +0.098 ns / 0    +0.302 ns / 0 with the fill as ground +0.119 /        4 resized of 50,154
                                                        wires, +0.336 ns / 0 in the run of    +0.118 ns       (0.008%)
                                                        record
1 (release 1.3)       ``release_05``   +0.214 ns / 0    +0.342 ns / 0 with the fill as ground +0.086 /        80 added and 15 resized of
                                                        wires, +0.376 ns / 0 in the run of    +0.077 ns       47,292 (0.20%)
                                                        record
1 (release 1.2)       ``release_04``   -0.004 ns /      +0.035 ns / 0 with the fill as ground +0.086 /        1 resized of 57,164
                                       -0.004 ns        wires, +0.360 ns / 0 in the run of    +0.074 ns       (0.002%)
                                                        record
1 (release 1.1)       ``release_03``   -0.050 ns /      +0.267 ns / 0 with the fill as ground +0.058 /        27 resized of 55,614
                                       -0.050 ns        wires, +0.426 ns / 0 in the run of    +0.056 ns       (0.05%)
                                                        record
1 (release 1.0)       ``release_02``   +0.280 ns / 0    +0.380 ns / 0                         +0.055 ns       3 resized of 55,614 (0.01%)
===================== ================ ================ ===================================== =============== ===========================

The start is timed with the sign-off's parasitics of the base, since release 1.1 extracted from
the base's DEF with its fill as ground wires. The end is the sign-off's timing of the ECO database
with its fill as ground wires, and its whole sign-off, which passes over the fill.

In release 1.8 the new base started the round at +0.369 ns, above the round's aim of 0.3 ns, so
the round changed no cell and the ECO database is the base byte for byte. The sign-off's frozen
check refuses a start that is the final layout itself, so ``make eco-unchanged`` compares the two
in its place (``signoff/pending``). In release 1.7 the new base started the round at +0.276 ns, one endpoint below the round's aim of
0.3 ns, and the round resized 2 cells and moved 1, which took setup to +0.323 ns with the fill as
ground wires. In release 1.6 the new base, with its fill so counted, started the round at +0.149 ns at 7.0 ns,
and the round resized 7 cells, which took setup to +0.288 ns with the fill as ground wires.
Releases 1.4 and 1.5 kept release 1.4's round. In release 1.4 the base started it at +0.098 ns, and
the round resized 4 cells, which took setup to +0.302 ns. In release 1.3 it started at
+0.214 ns, and the round added 80 cells and resized 15, which took setup to +0.342 ns and the
flow's fast-corner hold from +0.027 to +0.098 ns.

Layout pictures
~~~~~~~~~~~~~~~

``make pictures`` draws the pictures from the GDS of the release run (``flow/layout_image.py``,
run ``release_10``). The first is the base's whole die, with the drawn metal of Metal1 to
TopMetal1 and without the fill.

.. image:: routed_layout.png
   :width: 640
   :alt: Routed layout of the base

The second is a 200 um window on the ECO database's worst setup path (white), with Metal2 to
Metal4 solid, their fill hatched and the Activ fill in grey. The window is the one that holds
most of the path where Activ fill shows, and the script refuses a picture in which the path or
the Activ fill does not show.

The third is the same kind of window on the 160 MHz grade's worst setup path at 6.25 ns
(+0.406 ns, 11 cells, 7 of them in the window).

.. image:: eco_worst_path.png
   :width: 640
   :alt: Worst setup path of the ECO database

.. image:: grade_160_worst_path.png
   :width: 640
   :alt: Worst setup path of the 160 MHz grade

Completed work
--------------

The following are complete:

- The specification, the interface description and the design review (R1 to R17, S1 to S6).
- Three protocol models (``make model``), the third a scaled proof of the L_Q queue and store with
  its failing variants (``make model-fails``).
- RTL at full size, with the L_Q store that fixes R15.
- A testbench from the specification with twelve runs, the ones that the sign-off takes, and a
  unit bench of the data path with the cases of review finding R14.
- Constraints for ``func`` and ``shift``.
- The flow from synthesis to GDS with scan, clock trees and the early SRAM clock branch, spare
  cells for later metal-only fixes, and clock gates from synthesis on the registers' enables.
- The ECO round, which repairs against parasitics that count the fill.
- Fill of both databases to the kit's density bounds (metal fill in the database, Activ fill in
  the GDS), kept off the nets that bind timing, with density judged by the kit's density rules in
  configurations of their own.
- The hand-off views of both databases, from the filled layouts, with constraints that read on
  their own and timing views that match flat timing at every port. The timing views are written
  one corner a session and checked against flat timing in their minimum periods too. The abstract
  is held to release 1.2's pins and outline by its checksum.
- The own checks: scan shift through all eight chains, four-state check, no TopMetal2,
  utilization, IR feed points, antenna ratios by a stricter form of the kit's deck, the fill
  stage's refusal of bad rules, the timing views and the hand-off constraints against flat timing,
  and the abstract in a one-instance chip.
- A functional patch stage (``make patch``) that builds a small RTL change into the latest
  release's routed base.
- A breakdown of the workload power by group, unit and memory (``make power-breakdown``).
- The 160 MHz grade, a third database built by the same flow at 6.25 ns from the same RTL, with
  its own sign-off configuration, hold margin, density run and hand-off views, and the record of
  the trial that found no path calling for an RTL change (``runs/speed_01.rst``).
