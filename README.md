# scsi_engine

`scsi_engine` is the packetized initiator engine of a dual-channel Ultra320
SCSI host adapter, built as one flat block in IHP SG13G2. Each channel takes
commands from the host bridge, keeps up to 256 tagged tasks in SRAM queue
tables, frames and checks the information units with CRC-32 and byte parity,
and moves one 32-bit word per cycle each way between the bus and host memory.
The base database is signed off at 7.3 ns, and a timing ECO round on the
routed base takes it to 7.0 ns.

![Routed layout](doc/routed_layout.png)

## Status

Release 1.0 is commit 76dd375. In a clean clone of it with an empty build
folder, `make signoff THREADS=8` gave SIGNOFF PASS for the base at 7.3 ns
(30 checks) and for the ECO database at 7.0 ns (31 checks), with every
own check passing, and `make handoff-all` built and checked the views of both
databases (`runs/release_02.rst`). Every figure below comes from that run
unless its row names another. The RTL is frozen at 0918983; the layout comes
from the floorplan that starts the die at the origin (b5b0957). The same
`make signoff` on 7ada405, before the hand-off checks were added, gave the
same verdicts and figures (`runs/signoff_03.rst`).

Closed: the specification, interface and review table (R1 to R17, S1 to S6);
two protocol models (`make model`); RTL at full size; a testbench from the
specification with twelve runs, and a unit bench of the data path with the
cases of review finding R14; constraints for `func` and `shift`; the flow from
synthesis to GDS with scan, clock trees and the early SRAM clock branch; the
ECO round; the hand-off views of both databases, with constraints that read
on their own and timing views that match flat timing at every port; the own
checks (scan shift through all eight chains, four-state check, no TopMetal2,
utilization, IR feed points, antenna ratios by a stricter form of the kit's
deck, the timing views and the hand-off constraints against flat timing, and
the abstract in a one-instance chip).

Open:

- The flow reads the platform's Liberty of the 256x64 SRAM, whose output
  capacitance limit is off by a factor of 1000, so timing repair skips the
  buffers behind those outputs. The sign-off corrects the limit in its own
  copy. The ECO round resizes those buffers by a step of its own where a path
  needs it (none in this release). The kit's view in the flow was tried: on the
  earlier layout its base missed 7.0 ns by 0.104 ns and the ECO round changed
  3.13% of the cells, so it was not kept (`runs/placement_05.rst`).
- At offsets above 51 the L_Q limit cannot keep a target from sending more
  short IUs than the L_Q queue holds, and the engine then ends the connection
  with a protocol error (review finding R15). The specification states it.
- The layout's estimates keep the platform's nominal wire values, while the
  sign-off times the slow corner at 1.12 times the wire capacitance. The
  flow's extractions take the sign-off's scale and read the base 26 ps below
  it; the same scale in the estimates gave a worse base on the earlier layout
  and was not kept (`runs/extraction_01.rst`).
- The block has no metal or active fill. Its densities lie below the kit's
  minimum on Activ and on Metal1 to TopMetal1 (17 to 34%), which the sign-off
  does not check; the chip's fill must reach into the outline, and its timing
  should read the filled layout. Fill by the platform's rules costs the worst
  setup path 84 ps on the base and 125 ps on the ECO database in the flow's
  timing, and hold 2 ps (`make fill-timing`, `runs/layout_probes_02.rst`,
  integration notes).
- Three mutants survive within the sign-off's bars; for none of them is there
  a case at the ports (`runs/signoff_02.rst`). One of them only delays a
  channel's bus reset after ENABLE by a cycle, a time that the interface leaves
  unspecified.
- The reset inputs' arcs in the timing views hold the data path alone, for a
  chip that bounds them by `set_max_delay -ignore_clock_latency` as the block
  does. They do not suit a reset timed against a clock at the chip.
- The views and figures use the platform's cell Liberty (revision 0.1.3), as
  the sign-off does; the kit's own copy is revision 0.1.4 with other tables.
- The cell count, 44,082 after synthesis, is 38% above the plan's 32,000 at
  the lowest context depth (see the specification, Units). The locked
  `cells = 64000` is twice the plan's figure; the size check passes against
  either, so no item is pending for it.
- The whole sign-off leaves out, by its notes: metal density; the SRAMs'
  insides in DRC and LVS (black boxes); equivalence with scan held off; 96 of
  30,055 compare points of the RTL check, which rest on 20,000 random cycles.

## Targets and results

| Target | Specification | Base (7.3 ns) | ECO (7.0 ns) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Setup slack, slow corner | >= 0 | +0.581 ns | +0.380 ns |
| Hold slack, all corners | >= 0 | +0.055 ns | +0.055 ns |
| Setup TNS | 0 | 0 | 0 |
| Instances added or changed by the ECO | <= 4% | | 3 of 55,614 (0.01%) |
| Placed slack at the slow corner, 7.3 / 7.0 ns | >= -0.37 ns | +0.356 / +0.056 ns | |
| Placed TNS at the slow corner, 7.3 / 7.0 ns | | 0 / 0 | |
| Gcell edges over capacity, placed / routed | 0 | 0 / 0 | 0 |
| Stream rate (`bench_stream_permille`) | >= 1000 | 1000 | 1000 |
| Credit loop (`bench_credit_loop_cycles`) | <= 4 cycles | 4 | 4 |
| Cells after synthesis | about 32,000 (limit 96,000) | 44,082 | 44,082 |
| Cell area after synthesis | | 752,773 um2 | same |
| Context cache depth | 4 to 12 | 4 | 4 |
| Starting utilization | 53% | 53.0% | 53.0% |
| Final utilization | | 59.7% | same |
| Die, 1.4:1, from the origin | | 2202.08 x 1573.58 um | same |
| Core | | 2182.08 x 1553.58 um at (10.08, 11.34) | same |
| Static IR drop, worst rail | <= 3% | 0.13% | 0.14% |
| Power at typical, workload, at the period | | 78.8 mW | 82.2 mW |
| Clock insertion delay, slow / typical / fast | | 1.886 / 1.212 / 0.831 ns | 1.886 / 1.212 / 0.831 ns |
| SRAM clock advance, slow / fast (flow's clock report) | about 0.7 / 0.3 ns | 0.850 / 0.360 ns | same tree |
| Port register skew (sign-off's `port_skew_ns`) | within sign-off's bound | 143 ps | 143 ps |
| Hold cells, of them on SRAM inputs | about 750 planned on SRAM inputs | 1,026, 155 | same |
| Line and branch coverage | >= 90% | 97.5% / 96.6% | 97.5% / 96.6% |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90.0% | 96.7% / 90.0% |
| Timing views against flat timing, 4,368 port slacks | within 10 ps | 2.6 ps at most | 2.6 ps at most |
| Hand-off constraints in a plain session, 8,784 port slacks | within 2 ps | 0.1 ps at most | 0.1 ps at most |
| Abstract in a one-instance chip | | 747 of 747 pins routed, 803 of 803 crossings joined | |
| DRC, LVS, antennas | clean | clean | clean |
| Antennas by a stricter form of the kit's deck | | no violation | no violation |
| Metal and active density (`runs/layout_probes_02.rst`) | | below the kit's minimum, fill is the chip's | same |

The base meets 7.0 ns by itself, with +0.280 ns in the sign-off's parasitics.
The ECO round resizes three cells on the worst paths at 7.0 ns and gains
0.1 ns. The cell count is above the plan's 32,000 even at the lowest context
depth: the queue manager's two 256-bit tag bitmaps with their search, the
queue of waiting L_Qs and the deframer's queue of ended IUs do not fit the
plan's figures (see the specification, Units).

## ECO rounds

| Round | Run | Setup WNS / TNS, slow, start | Setup WNS / TNS, slow, end | Hold WNS, fast, end | Instances added or changed (allowance 4%) |
|---|---|---|---|---|---|
| 1 | `release_02` | +0.280 ns / 0 | +0.380 ns / 0 | +0.055 ns | 3 resized of 55,614 (0.01%) |

The start is timed with the sign-off's parasitics of the base, the end is the
whole sign-off of the ECO database.

## Use

    make ci          # the landing test: sources, bench, coverage, mutants, four-state check,
                     # unit bench, flow to placement with its checks, early sign-off, equivalence
    make route       # layout to GDS
    make eco         # the timing ECO round on the routed base
    make handoff     # views for the chip; make check-views compares them with flat timing
    make handoff-all # views of both databases, their checks and a manifest of the files
    make abstract-trial  # the abstract in a one-instance chip: pins routed, TopMetal2 straps joined
    make fill-timing # the block's timing with and without the chip's metal fill
    make signoff     # layout, own checks, and the whole sign-off of both databases
    make bench       # the bench runs in the four-state simulator
    make unit        # the data path's unit bench; make unit-fails runs it without the R14 fix
    make unit-cells  # cells per unit from a synthesis that keeps the units apart
    make model       # the two protocol models (outside CI)

A release runs `make signoff` and then `make handoff-all` in a clean clone
with an empty build folder, at a fixed `THREADS`.

`.ci/run` installs what the checks need and runs `make ci`. `build/` may be a
link to a folder outside the checkout.

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence checking run on the tools that `tools/README.rst`
lists, with their versions and which tool runs each step. OpenROAD draws the
layout pictures and measures the clock arrival for the hand-off constraints,
OpenSTA's `sta` reads those constraints as a chip would, KLayout streams the
GDS and runs the stricter antenna deck, Verilator runs the bench as the
sign-off does, and rumur checks the protocol models.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the message exchange and the credit loop |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree and routing scripts |
| `eco/` | Timing ECO round and its change count |
| `tools/` | Everything that names a tool: make includes, synthesis script, equivalence job |
| `signoff/` | Sign-off configurations, locked limits, IR feed points |
| `runs/` | Table of runs and a record of each run that decided something |
| `scripts/`, `tests/` | Own checks, their failing cases, the four-state check, unit bench |
