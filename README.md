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

Figures are from whole sign-off runs made in a clean clone: the base at
commit 0895377, and the ECO round at commit a5cd6ce, which adds the ECO
scripts and configuration to the same RTL (`runs/signoff_01.rst`,
`runs/eco_01.rst`).

| Target | Specification | Base (7.3 ns) | ECO (7.0 ns) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup slack, slow corner | >= 0 | +0.340 ns | +0.237 ns |
| Hold slack, all corners | >= 0 | +0.028 ns | +0.091 ns |
| Setup TNS | 0 | 0 | 0 |
| Instances added or changed by the ECO | <= 4% | | 162 of 53,014 (0.31%) |
| Stream rate (`bench_stream_permille`) | >= 1000 | 1000 | 1000 |
| Credit loop (`bench_credit_loop_cycles`) | <= 4 cycles | 4 | 4 |
| Cells after synthesis | about 32,000 (limit 96,000) | 42,250 | 42,250 |
| Context cache depth | 4 to 12 | 4 | 4 |
| Starting utilization | 53% | 53.0% | 53.0% |
| Die, 1.4:1 | | 2184.8 x 1562.2 um | same |
| Static IR drop per rail | <= 3% | 0.08% | 0.08% |
| SRAM clock advance, slow / fast | about 0.7 / 0.3 ns | 0.646 / 0.268 ns | same tree |
| Port registers from their mean, slow | within sign-off's skew | 80 ps at most | same tree |
| Hold cells on SRAM inputs | about 750 planned | 236 | 236 |
| Line and branch coverage | >= 90% | 97.3% / 96.2% | 97.3% / 96.2% |
| Mutants caught, all / control | 85% / 70% | 96.7% / 85.0% | 96.7% / 90.0% |
| DRC, LVS, antennas | clean | clean | clean |

The cell count is above the plan's 32,000 even at the lowest context depth.
The queue manager's two 256-bit tag bitmaps with their search, and the queue
of waiting L_Qs added after the first layout, do not fit the plan's figures
(see the specification, Units).

## Status

Closed: the specification, interface and review table; two protocol models
(`make model`); RTL at full size; a testbench from the specification with
twelve runs; constraints for `func` and `shift`; the flow from synthesis to
GDS with scan, clock trees and the early SRAM clock branch; the ECO round; the
own checks (scan shift through all eight chains, four-state check, no
TopMetal2, utilization, IR feed points). The base signs off at 7.3 ns, and
the ECO database at 7.0 ns within the 4% allowance.

Open:

- A weakness found by reading the deframer: it holds one finished read data
  IU that still waits for its answer. With the completion stream held, a run
  of short read IUs can finish a second one before the first is answered. No
  bench case shows it yet.
- The flow reads the platform's Liberty of the 256x64 SRAM, whose output
  capacitance limit is off by a factor of 1000, so timing repair skips the
  buffers behind those outputs. The sign-off reads the kit's view. The ECO
  round resizes those buffers by a step of its own.
- RTL freeze is not declared. Before it, two things in the RTL should be
  mended: the path from the L_Q reply into the inbound FIFO's counters
  (about 24 gate levels from `lq_reply_accept` to `fifo_control.in_available`)
  reads -2.7 ns at 7.3 ns after placement, and only the repair after the
  clock tree closes it; and the deframer's single slot above. The outline
  still follows the synthesized area, and the ECO round was run on the
  present base and must run again on the frozen one.
- Four mutants survive, within the sign-off's bars: for two no port-visible
  case exists under the specification, and two (97, 106) still need a case
  (`runs/signoff_01.rst`).
- The hand-off views (`make handoff`) are built but not yet checked against
  the layout: the timing models leave out the crossing exceptions, and no
  flat timing of the views was run.

## Use

    make ci          # the landing test: sources, bench, coverage, mutants, four-state check,
                     # flow to placement with its checks, early sign-off, equivalence
    make route       # layout to GDS
    make eco         # the timing ECO round on the routed base
    make signoff     # layout, own checks, and the whole sign-off of both databases
    make bench       # the bench runs in the four-state simulator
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
