# scsi_engine

`scsi_engine` is the packetized initiator engine of a dual-channel Ultra320
SCSI host adapter, built as one flat block in IHP SG13G2. Each channel takes
commands from the host bridge, keeps up to 256 tagged tasks in SRAM queue
tables, frames and checks the information units with CRC-32 and byte parity,
and moves one 32-bit word per cycle each way between the bus and host memory.
The base database is signed off at 7.3 ns, and a timing ECO round on the
routed base takes it to 7.0 ns.

![Routed layout](doc/routed_layout.png)

## Targets and results

The RTL is frozen at commit 0918983. Figures are from whole sign-off runs
with the release bars (`signoff run --release`) in clean clones of 8442c66,
of the base and of the ECO round on it (`runs/release_01.rst`). The layout is
that of 0061ed3, which adds only bench cases, checks, documents and a clock
tree setting to the frozen RTL, and which the later commits rebuild
unchanged; the runs of 0061ed3 without the release bars, which also ran the
kit's extra DRC rules, are in `runs/signoff_02.rst` and `runs/eco_02.rst`.
The placed figures are from `make place` on the same RTL
(`runs/placement_04.rst`), the clock figures from `make route` in the clone
of 8442c66 (`runs/extraction_01.rst`). The layout picture above is that of
the base.

| Target | Specification | Base (7.3 ns) | ECO (7.0 ns) |
|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Setup slack, slow corner | >= 0 | +0.324 ns | +0.352 ns |
| Hold slack, all corners | >= 0 | +0.050 ns | +0.050 ns |
| Setup TNS | 0 | 0 | 0 |
| Instances added or changed by the ECO | <= 4% | | 4 of 55,300 (0.01%) |
| Placed slack at the slow corner, 7.3 / 7.0 ns | >= -0.37 ns | +0.364 / +0.064 ns | |
| Placed TNS at the slow corner, 7.3 / 7.0 ns | | 0 / 0 | |
| Gcell edges over capacity, placed / routed | 0 | 0 / 0 | 0 |
| Stream rate (`bench_stream_permille`) | >= 1000 | 1000 | 1000 |
| Credit loop (`bench_credit_loop_cycles`) | <= 4 cycles | 4 | 4 |
| Cells after synthesis | about 32,000 (limit 96,000) | 44,082 | 44,082 |
| Cell area after synthesis | | 752,773 um2 | same |
| Context cache depth | 4 to 12 | 4 | 4 |
| Starting utilization | 53% | 53.0% | 53.0% |
| Final utilization | | 59.7% | same |
| Die, 1.4:1 | | 2202.08 x 1573.58 um | same |
| Core | | 2182.08 x 1553.58 um | same |
| Static IR drop per rail | <= 3% | 0.11% | 0.11% |
| Power at typical, workload, at the period | | 79.9 mW | 83.3 mW |
| SRAM clock advance, slow / fast | about 0.7 / 0.3 ns | 0.749 / 0.315 ns | same tree |
| Port register skew (sign-off's `port_skew_ns`) | within sign-off's bound | 89 ps | 89 ps |
| Hold cells, of them on SRAM inputs | about 750 planned on SRAM inputs | 745, 201 | 745, 201 |
| Line and branch coverage | >= 90% | 97.5% / 96.6% | 97.5% / 96.6% |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90.0% | 96.7% / 90.0% |
| Timing views against flat timing | | 4,368 port slacks within 1.4 ps, resets apart | same, ECO views |
| DRC, LVS, antennas | clean | clean | clean |
| Antennas by a stricter form of the kit's deck | | no violation | no violation |
| Metal and active density | | below the kit's minimum, fill is the chip's | same |

The ECO round started from +0.024 ns at 7.0 ns, timed with the sign-off's
parasitics. It resized the gate behind one nexus table read and three cells
of the setup repair. The cell count is above the plan's 32,000 even at the
lowest context depth. The queue manager's two 256-bit tag bitmaps with their
search, the queue of waiting L_Qs and the deframer's queue of ended IUs do not
fit the plan's figures (see the specification, Units).

## Status

Closed: the specification, interface and review table (R1 to R15, S1 to S6);
two protocol models (`make model`); RTL at full size, frozen at 0918983; a
testbench from the specification with twelve runs; a unit bench of the data
path, with the cases of review finding R14 (`make unit`); constraints for
`func` and `shift`; the flow from synthesis to GDS with scan, clock trees and the early
SRAM clock branch; the ECO round; the own checks (scan shift through all eight
chains, four-state check, no TopMetal2, utilization, IR feed points, the
timing views against the flat layout, and antenna ratios by a stricter form
of the kit's deck). The base signs off at 7.3 ns, and the ECO database at
7.0 ns, both also with the release bars.

Open:

- The flow reads the platform's Liberty of the 256x64 SRAM, whose output
  capacitance limit is off by a factor of 1000, so timing repair skips the
  buffers behind those outputs. The sign-off corrects the limit in its own
  copy. The ECO round resizes those buffers by a step of its own where a path
  needs it. The kit's view in the flow was tried: on the frozen outline its
  base missed 7.0 ns by 0.104 ns and the ECO round changed 3.13% of the cells,
  so it was not kept (`runs/placement_05.rst`).
- At offsets above 51 the L_Q limit cannot keep a target from sending more
  short IUs than the L_Q queue holds, and the engine then ends the connection
  with a protocol error (review finding R15). The specification states it.
- The layout's estimates keep the platform's nominal wire values, while the
  sign-off times the slow corner at 1.12 times the wire capacitance, so the
  layout's repair left a weak gate on the base's worst path (a nexus table
  capture) that only the ECO round resized. The flow's extractions now take
  the sign-off's scale and read within 34 ps of it; the same scale in the
  estimates gave a worse base and was not kept (`runs/extraction_01.rst`).
- The block has no metal or active fill. Its densities lie below the kit's
  minimum on Activ and on Metal1 to TopMetal1 (17 to 34%), which the sign-off
  does not check; the chip's fill must reach into the outline, and its timing
  should read the filled layout. Fill by the platform's rules costs the worst
  setup path 63 ps on the base and 79 ps on the ECO database in the flow's
  timing, and leaves hold as it is (`make fill-timing`,
  `runs/layout_probes_01.rst`, integration notes).
- Three mutants survive within the sign-off's bars; for none of them is there
  a case at the ports (`runs/signoff_02.rst`). One of them only delays a
  channel's bus reset after ENABLE by a cycle, a time that the interface leaves
  unspecified.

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
    make model       # the two protocol models (outside CI)

`.ci/run` installs what the checks need and runs `make ci`. `build/` may be a
link to a folder outside the checkout.

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence checking run on the tools that `tools/README.rst`
lists, with their versions and which tool runs each step. OpenROAD draws the
layout pictures, KLayout streams the GDS, Verilator runs the bench as the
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
