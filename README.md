# scsi_engine

`scsi_engine` is the packetized initiator engine of a dual-channel Ultra320
SCSI host adapter, built as one flat block in IHP SG13G2. Each channel takes
commands from the host bridge, keeps up to 256 tagged tasks in SRAM queue
tables, frames and checks the information units with CRC-32 and byte parity,
and moves one 32-bit word per cycle each way between the bus and host memory.
The base database is signed off at 7.3 ns, and a timing ECO round on the
routed base takes it to 7.0 ns.

![Routed layout](doc/routed_layout.png)

The base's whole die, drawn metal of Metal1 to TopMetal1 without the fill, and
below, a 200 um window on the ECO database's worst setup path (white), with
Metal2 to Metal4 solid, their fill hatched and the Activ fill in grey. The
window is the one that holds most of the path where Activ fill shows, and the
script refuses a picture in which the path or the Activ fill does not show.
Both come from the GDS of run `release_05` (`make pictures`,
`flow/layout_image.py`).

![Worst setup path of the ECO database](doc/eco_worst_path.png)

## Status

Release 1.3 is commit 444e878: release 1.2's RTL and floorplan with clock
gates from synthesis, and with the fill kept off the nets that bind timing.
Synthesis now turns the enables of 6,062 registers into 1,315 clock gates,
so a register that holds takes no clock edge; the enable multiplexers go,
and the netlist falls from 44,944 to 34,575 cells. In the workload at the
typical corner the base draws 48.2 mW against release 1.2's 80.7 mW, and
the ECO database 50.3 mW against 84.1 mW (`runs/power_01.rst` breaks down
where the power went, `runs/power_02.rst` the changes and the trials that
were not kept). The fill stage keeps its fill 1.0 um away from the wires of
every net under 0.6 ns of setup slack at 7.0 ns (`runs/fill_03.rst`). In a
clean clone of 444e878 with an empty build folder, `make signoff THREADS=8`
gave SIGNOFF PASS for the base at 7.3 ns (31 checks, with release 1.2's
pins and outline held by the frozen check) and for the ECO database at
7.0 ns (31 checks), with every own check passing. On that build
`signoff run --release` passed for each database, `make density` passed
every density rule but TopMetal2's, and `make handoff-all` built and checked
the views of both (`runs/release_05.rst`). Every figure below comes from that
run unless its row names another. Later commits change records and
documents only.

The sign-off's runs of record pass over the fill section of the DEF, so their
slacks are those of the layout without its fill. The run that reads the fill
is `make fill-signoff-timing`: the sign-off's own timing of a second DEF that
carries the same fill as ground wires. Its figures stand beside the others
below.

| Release | Commit | Base at 7.3 ns, setup / hold | ECO at 7.0 ns, setup / hold | ECO changes | Power, base / ECO | Run |
|---|---|---|---|---|---|---|
| 1.3 | 444e878 | +0.583 / +0.006 ns; with the fill as ground, +0.514 / +0.026 ns | +0.376 / +0.077 ns; with the fill as ground, +0.342 / +0.086 ns | 95 of 47,292 (0.20%) | 48.2 / 50.3 mW | `release_05` |
| 1.2 | 8539596 | +0.377 / +0.074 ns; with the fill as ground, +0.295 / +0.086 ns | +0.360 / +0.074 ns; with the fill as ground, +0.035 / +0.086 ns | 1 of 57,164 (0.002%) | 80.7 / 84.1 mW | `release_04` |
| 1.1 | 784b434 | +0.581 / +0.055 ns; with the fill as ground, +0.250 / +0.059 ns | +0.426 / +0.056 ns; with the fill as ground, +0.267 / +0.058 ns | 27 of 55,614 (0.05%) | 78.8 mW base | `release_03` |
| 1.0 | 76dd375 | +0.581 / +0.055 ns | +0.380 / +0.055 ns | 3 of 55,614 (0.01%) | | `release_02` |

Releases 1.1 to 1.3 fill the block, and their GDS meet every density rule but
TopMetal2's; release 1.0 leaves the fill to the chip.

`make release-base` builds a release's base again from its commit: every file
of that commit is taken from the history into `build/release_N/source`, and
that tree's own make routes it into `build/release_N/build`. The releases and
the SHA-256 of their bases are listed in `flow/releases.mk`, and a base that
does not match stops the build. Release 1.2's synthesized netlist, DEF and GDS
and release 1.1's GDS and netlist come out byte for byte as their releases
built them (`runs/patch_02.rst`). The frozen check holds release 1.3 to
release 1.2's rebuilt base, and the functional patch stage builds on the
latest release's. Release 1.2's record said that its tree rebuilt release
1.1's base byte for byte from that release's RTL alone; under release 1.2's
flow that GDS in fact differed from release 1.1's (SHA-256 31282129...
against f3f439c6...), while pins and outline were the same. Release 1.0's
commit builds as it did.

Closed: the specification, interface and review table (R1 to R17, S1 to S6);
three protocol models (`make model`), the third a scaled proof of the L_Q
queue and store with its failing variants (`make model-fails`); RTL at full
size, with the L_Q store that fixes R15; a testbench from the specification
with fourteen runs, of which the sign-off takes twelve, and a unit bench of
the data path with the cases of review finding R14; constraints for `func` and `shift`; the flow from
synthesis to GDS with scan, clock trees and the early SRAM clock branch; the
ECO round, which repairs against parasitics that count the fill; fill of both
databases to the kit's density bounds (metal fill in the database, Activ fill
in the GDS), with density judged by the kit's density rules in
configurations of their own; the hand-off views of both databases, from the
filled layouts, with constraints that read on their own and timing views that
match flat timing at every port; the own
checks (scan shift through all eight chains, four-state check, no TopMetal2,
utilization, IR feed points, antenna ratios by a stricter form of the kit's
deck, the fill stage's refusal of bad rules, the timing views and the hand-off constraints against flat timing, and
the abstract in a one-instance chip); spare cells for later metal-only fixes;
a functional patch stage (`make patch`) that builds a small RTL change into
the latest release's routed base; clock gates from synthesis on the
registers' enables; fill kept off the nets that bind timing; a breakdown of
the workload power by group, unit and memory (`make power-breakdown`); the
timing views written one corner a session and checked against flat timing in
their minimum periods too, and the abstract held to release 1.2's pins and
outline by its checksum.

Open:

- The flow reads the platform's Liberty of the 256x64 SRAM, whose output
  capacitance limit is off by a factor of 1000, so timing repair skips the
  buffers behind those outputs. The sign-off corrects the limit in its own
  copy. The ECO round resizes those buffers by a step of its own where a path
  needs it (none in this release). The kit's view in the flow was tried: on the
  earlier layout its base missed 7.0 ns by 0.104 ns and the ECO round changed
  3.13% of the cells, so it was not kept (`runs/placement_05.rst`).
- The L_Q store shares the outbound FIFO, so it is not used while a write
  burst holds that FIFO: while the host still supplies the rest of a TRANSFER
  OUT burst that a bus reset cut, or when a target sends read IUs between a
  write's L_Q and its data. An L_Q that then finds the queue full is still a
  protocol error (the specification, Credit loop, and bench run
  `test=lq_errors`).
- The functional patch stage places new cells beside their cones with every
  base cell held, and repairs only the new cells. On release 1.2's base it
  served two trial changes at 0.41% and 0.61% of the cells
  (`runs/patch_02.rst`), but the L_Q store changed 1,670 registers' cones, and
  its patch of release 1.1 changed 35% of the cells and missed setup by 3.6 ns
  (`runs/patch_01.rst`). A change of that size would need a timing-driven
  incremental placement, and renamed registers must be listed by hand. The
  patch's fill, final extraction and constraints are this tree's, not the
  release's; today they build the same. A new tool version changes the
  rebuilt bases, which then stop `make release-base`, the frozen check and the
  patch until `flow/releases.mk` is renewed.
- The layout's estimates keep the platform's nominal wire values, while the
  sign-off times the slow corner at 1.12 times the wire capacitance. The
  flow's extractions take the sign-off's scale; the same scale in the
  estimates gave a worse base on an earlier layout and was not kept
  (`runs/extraction_01.rst`). In release 1.2's base the estimates read one
  path 0.8 ns better than its routed wires did, so the flow now repairs setup
  with 0.3 ns in hand on the estimates, and again on the extracted routed
  wires, with slews, before the fill.
- The sign-off's extraction passes over the fill section of a DEF, so its runs
  of record time both databases without their fill (a base with 628,765 fill
  shapes read the same slack as without, `runs/fill_01.rst`). It does read
  fill drawn as wires of a ground net, but in that form the sign-off's
  placement check fails (Metal1 wires over 6,651 cells) and its GDS check
  wants the wires on the drawing datatype, where they would no longer be fill.
  The database of record therefore keeps its fill as fill, and the figure that
  stands in is the sign-off's own timing of a second DEF that carries the same
  fill as ground wires (`make fill-signoff-timing`): +0.514 ns at 7.3 ns
  and +0.342 ns at 7.0 ns. The sign-off's version 1.6d was tried
  again on release 1.1's base, whose DEF with its fill section still read
  +0.581 ns, as without the fill. Grounded fill loads
  each wire at least as much as floating fill does, as the sign-off counts
  coupling, to ground. That second DEF serves parasitics and timing alone; the
  layout checks judge the DEF and GDS of record. The flow's extraction, which
  writes the views' SPEF, reads the fill section and puts the fill's cost
  between the two (33 ps on release 1.3's base, from +0.538 ns on its routed
  wires to +0.505 ns with the fill, against 69 ps grounded), by a model that
  was not compared with a field solver.
- The fill now keeps 1.0 um from the wires of the nets under 0.6 ns of slack
  at 7.0 ns, on their layer and the layers above and below, but clock wires
  keep it off only on their own layer. Fill over and under them delays the
  SRAM clock branch more than the registers' (37 ps of skew on release 1.2's
  base, `runs/fill_03.rst`). The threshold and the width were chosen on
  release 1.2's base.
- TopMetal2's minimum density (TM2.c) can't be met by a block that must not
  draw TopMetal2; the density configurations list it as pending, with that
  reason, and the chip's TopMetal2 brings the layer up. The configurations of
  record leave the density rules out and stay at SIGNOFF PASS.
- Activ reaches 36.0% against the kit's 35%, from fill in the die's margin and
  the SRAM halos alone: the rows are full of cells, and no fill may lie over a
  cell.
- Four mutants survive within the sign-off's bars; for none of them is there
  a case at the ports. Three are those of `runs/signoff_02.rst` (now numbered
  15, 91 and 108). One of them only delays a channel's bus reset after ENABLE
  by a cycle, a time that the interface leaves unspecified. The fourth, 94,
  drops the reset of the deframer's `data_in_done`, whose input comes from
  flops with a reset, so it is 0 from the first clock edge of every reset,
  which lasts at least 100 ns with both clocks running; the sign-off had
  proved it equivalent before the store was added.
- The reset inputs' arcs in the timing views hold the data path alone, for a
  chip that bounds them by `set_max_delay -ignore_clock_latency` as the block
  does. They do not suit a reset timed against a clock at the chip.
- The views and figures use the platform's cell Liberty (revision 0.1.3), as
  the sign-off does; the kit's own copy is revision 0.1.4 with other tables.
- The cell count, 34,575 after synthesis (44,944 in release 1.2), is 8%
  above the plan's 32,000 at the lowest context depth (see the specification,
  Units). The locked `cells = 64000` is twice the plan's figure; the size
  check passes against either, so no item is pending for it.
- The clock gates lengthen the tree. The registers' mean clock arrival at the
  slow corner is 1.850 ns against release 1.2's 1.650 ns: the gates sit
  between the tree and their registers, with a leaf buffer behind most of
  them, and the channel gates add a level above. A tree with slower edges had
  16% fewer buffers and 3% less power but no less delay, more skew and too
  little SRAM advance (`runs/power_02.rst`). A chip that balances the host
  bridge against `core_clk` must do so again (integration notes, Release 1.3).
- The base's hold slack is +0.006 ns at the fast corner, from a register
  straight into an SRAM data pin with a 0.368 ns library hold time, which the
  repair on the routed wires left alone as it ran only on negative slack
  (`runs/release_05.rst`, Hold at the fast corner). The flow now repairs hold
  on the routed wires whenever it is short of the 0.1 ns margin
  (`flow/detail_route.tcl`), and the clock record of the next release will
  give its effect.
- Of the remaining workload power, the registers that hold behind no gate
  take 4.9 mW at their clock pins and the clock tree above them about
  5.2 mW more (`make power-breakdown` on the release's run). The
  FIFOs take 14.7 mW for reads and writes whose data are all used.
- The sign-off's power gives the registers' clock pins about twice the
  internal power that the router's timer gives them (39.4 against 21.3 mW on
  release 1.2's base); the cause was not found. The breakdown follows the
  sign-off, since only its figure is signed off (`runs/power_01.rst`).
- The ECO round's routing changes with the thread count, so a release is
  rebuilt at its own (`THREADS=8`).
- The whole sign-off leaves out, by its notes: density, which `make density`
  judges apart; the SRAMs' insides in DRC and LVS (black boxes); equivalence
  with scan held off; 93 of 30,379 compare points of the RTL check, which rest
  on 20,000 random cycles (the registers' clocks, clock gates included, are
  all proved).

## Targets and results

| Target | Specification | Base (7.3 ns) | ECO (7.0 ns) |
|---|---|---|---|
| Sign-off verdict, `make signoff` and `--release` | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 31 checks; `--release` PASS |
| Setup slack, slow corner | >= 0 | +0.583 ns | +0.376 ns |
| Hold slack, all corners | >= 0 | +0.006 ns | +0.077 ns |
| Setup / hold with the fill as ground wires (`make fill-signoff-timing`) | >= +0.10 / >= 0 | +0.514 / +0.026 ns | +0.342 / +0.086 ns |
| Setup TNS | 0 | 0 | 0 |
| Instances added or changed by the ECO | <= 4% | | 80 added, 15 resized of 47,292 (0.20%) |
| Frozen against release 1.2's base | pins and outline kept | kept | as the base, and logic, pins, outline and clock tree kept against it |
| Gcell edges over capacity, routed | 0 | 0 (621 over the adjusted capacity, all with free tracks) | 0 |
| Power at typical, workload, at the period | at most 68.6 / 71.5 mW (15% under release 1.2) | 48.2 mW (-40.2%) | 50.3 mW (-40.2%) |
| Stream rate (`bench_stream_permille`) | >= 1000 | 1000 | 1000 |
| Credit loop (`bench_credit_loop_cycles`) | <= 4 cycles | 4 | 4 |
| Cells after synthesis | about 32,000 (limit 96,000) | 34,575 | 34,575 |
| Clock gates | | 1,315 from synthesis, 17 in the RTL | the same |
| Context cache depth | 4 to 12 | 4 | 4 |
| Spare cells | | 504 in 24 clusters, 6,445 um2 | the same |
| Starting utilization | at most 53% | 51.4% | 51.4% |
| Final utilization | | 58.8% | same |
| Die, 1.4:1, from the origin | | 2202.08 x 1573.58 um | same |
| Core | | 2182.08 x 1553.58 um at (10.08, 11.34) | same |
| Static IR drop, worst rail | <= 3% | 0.10% | 0.11% |
| Clock insertion delay, slow / typical / fast | | 1.850 / 1.178 / 0.796 ns | 1.850 / 1.178 / 0.796 ns |
| Clock skew / port register skew (sign-off's `clock_skew_ns`, `port_skew_ns`) | within sign-off's bounds | 240 / 112 ps | 240 / 112 ps |
| Line and branch coverage | >= 90% | 97.7% / 97.0% | 97.7% / 97.0% |
| Mutants caught, all / control | 85% / 70% | 96.7% / 85.0% | 96.7% / 85.0% |
| Timing views against flat timing, 4,368 port slacks and the minimum periods | within 10 ps / 25 ps | 2.9 ps / 2.5 ps at most | 2.9 ps / 2.5 ps at most |
| Hand-off constraints in a plain session, 8,784 port slacks | within 2 ps | 0.1 ps at most | 0.1 ps at most |
| Abstract without its antenna lines | release 1.2's SHA-256 (8124b403...) | equal, 4,465 antenna lines left out | equal, 4,462 antenna lines left out |
| Abstract in a one-instance chip | | 747 of 747 pins routed, 803 of 803 crossings joined | |
| DRC, LVS, antennas | clean | clean | clean |
| Antennas by a stricter form of the kit's deck | | no violation | no violation |
| Density by the kit's density rules (`make density`) | all rules | all but TopMetal2's (pending, the chip's) | same |
| Global density, Activ / Metal1 to Metal5 / TopMetal1 | 35-55% / 35-60% / 25-70% | 36.0% / 40.4 to 54.0% / 43.0% | 36.0% / 40.4 to 54.0% / 43.0% |
| Least 800 um window, Metal1 to Metal5 | >= 25% | 33.1% (Metal2) | 33.1% (Metal2) |
| Fill shapes, metal (database) / Activ (GDS) | | 603,852 / 9,283 | 603,740 / 9,262 |

The sign-off of record passes over the fill, so its slacks are those of the
layout without it; the row below them is the sign-off's own timing of the
same fill drawn as ground wires. With the fill so counted the base started
the ECO round at +0.214 ns at 7.0 ns; the round added 80 cells and resized 15,
which took setup to +0.342 ns and the flow's fast-corner hold from +0.027 to
+0.098 ns. The base's hold slack is small but
positive (see Open). The cell count is above the plan's 32,000 even at the
lowest context depth: the queue manager's two 256-bit tag bitmaps with their
search, the queue of waiting L_Qs and the deframer's queue of ended IUs do not
fit the plan's figures (see the specification, Units).

## Power

The workload's power at the typical corner, by group, for the base at 7.3 ns
(`make power-breakdown` on the sign-off's runs of record, `runs/power_01.rst`
for release 1.2). The clock tree counts its buffers, its gates and the
registers' clock pins; the registers' row is the rest of their power.

| Group | Release 1.2 (`release_04`) | Release 1.3 (`release_05`) |
|---|---|---|
| Clock tree: buffers | 18.604 mW | 12.210 mW |
| Clock tree: clock gates | 0.042 mW | 3.166 mW |
| Clock tree: registers' clock pins | 39.417 mW | 8.781 mW |
| Registers | 3.746 mW | 5.224 mW |
| Combinational logic | 3.603 mW | 3.565 mW |
| SRAM macros | 15.253 mW | 15.261 mW |
| Leakage | 0.014 mW | 0.014 mW |
| Total, base at 7.3 ns | 80.680 mW | 48.220 mW (-40.2%) |
| Total, ECO database at 7.0 ns | 84.122 mW | 50.268 mW (-40.2%) |

The gates cost 3.2 mW of their own and save 30.6 mW at the registers' clock
pins and 6.4 mW in the tree's buffers. The registers' own power grows by
1.5 mW, since without the enable multiplexers new data reach their D pins
whether or not they load.

## ECO rounds

| Round | Run | Setup WNS / TNS, slow, start | Setup WNS / TNS, slow, end | Hold WNS, fast, end | Instances added or changed (allowance 4%) |
|---|---|---|---|---|---|
| 1 | `release_05` | +0.214 ns / 0 | +0.342 ns / 0 with the fill as ground wires; +0.376 ns / 0 in the run of record | +0.086 / +0.077 ns | 80 added and 15 resized of 47,292 (0.20%) |
| 1 (release 1.2) | `release_04` | -0.004 ns / -0.004 ns | +0.035 ns / 0 with the fill as ground wires; +0.360 ns / 0 in the run of record | +0.086 / +0.074 ns | 1 resized of 57,164 (0.002%) |
| 1 (release 1.1) | `release_03` | -0.050 ns / -0.050 ns | +0.267 ns / 0 with the fill as ground wires; +0.426 ns / 0 in the run of record | +0.058 / +0.056 ns | 27 resized of 55,614 (0.05%) |
| 1 (release 1.0) | `release_02` | +0.280 ns / 0 | +0.380 ns / 0 | +0.055 ns | 3 resized of 55,614 (0.01%) |

The start is timed with the sign-off's parasitics of the base, since release
1.1 extracted from the base's DEF with its fill as ground wires; the end is the
sign-off's timing of the ECO database with its fill as ground wires, and its
whole sign-off, which passes over the fill.

## Use

    make ci          # the landing test: sources, bench, coverage, mutants, four-state check,
                     # unit bench, flow to placement with its checks, early sign-off, equivalence
    make route       # layout to GDS
    make release-base  # the latest release's base, built by its own commit's tree
                     # (RELEASE=1.1 for an earlier one); make release-base-fails
    make eco         # the timing ECO round on the routed base
    make patch       # the working tree's RTL built into the latest release's base as a
                     # functional patch
    make handoff     # views for the chip; make check-views compares them with flat timing
    make handoff-all # views of both databases, their checks and a manifest of the files
    make abstract-trial  # the abstract in a one-instance chip: pins routed, TopMetal2 straps joined
    make fill-timing # the flow's timing of the base with and without its fill
    make fill-cost   # the endpoints and layers where the fill costs setup slack
    make signoff     # layout, own checks, the whole sign-off of both databases, and their
                     # timing with the fill as ground wires (make fill-signoff-timing)
    make density     # the kit's density rules on both filled GDS, and each layer's figures
    make pictures    # the layout pictures of doc/, after make signoff; make pictures-fails
    make power-breakdown  # the workload power of a sign-off run by group, unit and memory
                     # (POWER_RUN=build/signoff/full by default); make power-breakdown-fails
    make bench       # the bench runs in the four-state simulator
    make unit        # the data path's unit bench; make unit-fails runs it without the R14 fix
    make unit-cells  # cells per unit from a synthesis that keeps the units apart
    make model       # the three protocol models; make model-fails runs their failing variants
                     # (both outside CI)

A release runs `make signoff` in a clean clone with an empty build folder, at
a fixed `THREADS`, then on that build `signoff run --release` of both
configurations (each with its own `--out`), `make density`,
`make handoff-all` and `make pictures`. It starts within the first two hours
of a working session, so that its record lands in the same session.

`.ci/run` installs what the checks need and runs `make ci`. `build/` may be a
link to a folder outside the checkout.

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence checking run on the tools that `tools/README.rst`
lists, with their versions and which tool runs each step. OpenROAD draws the
placed picture and measures the clock arrival for the hand-off constraints,
KLayout draws the routed pictures,
OpenSTA's `sta` reads those constraints as a chip would, KLayout streams the
GDS and runs the stricter antenna deck, Verilator runs the bench as the
sign-off does, and rumur checks the protocol models.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the message exchange, the credit loop, and the L_Q queue and store |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree and routing scripts |
| `eco/` | Timing ECO round, its change count, the functional patch stage and the spare cells |
| `tools/` | Everything that names a tool: make includes, synthesis script, equivalence job |
| `signoff/` | Sign-off configurations, locked limits, IR feed points |
| `runs/` | Table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | Own checks, their failing cases, the four-state check, unit bench |
