# scsi_engine

`scsi_engine` is the packetized initiator engine of a dual-channel Ultra320
SCSI host adapter, built as one flat block in IHP SG13G2. Each channel takes
commands from the host bridge, keeps up to 256 tagged tasks in SRAM queue
tables, frames and checks the information units with CRC-32 and byte parity,
and moves one 32-bit word per cycle each way between the bus and host memory.
The base database is signed off at 7.3 ns, and a timing ECO round on the
routed base takes it to 7.0 ns. A third database, the 160 MHz grade, is built
by the same flow from the same RTL at 6.25 ns, in the same pins and outline.

![Routed layout](doc/routed_layout.png)

Release 1.4's base (`make pictures`).

## Targets and results

Release 1.5 (`runs/release_07.rst`). The base and the ECO database are release
1.4's, rebuilt byte for byte. The sign-off passes over the DEF's fill section,
so the fill is timed apart as ground wires (`make fill-signoff-timing`).

| Target | Specification | Base (7.3 ns) | ECO (7.0 ns) | 160 MHz grade (6.25 ns) |
|---|---|---|---|---|
| `make signoff`, `--release` | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | PASS, 31 checks |
| Setup slack, slow corner | >= 0 | +0.460 ns | +0.336 ns | +0.356 ns |
| Hold slack, all corners | >= 0 (grade: >= +0.030) | +0.118 ns | +0.118 ns | +0.055 ns |
| Setup / hold, fill as ground wires | >= +0.10 / >= 0 (grade: >= 0 / +0.030) | +0.397 / +0.119 ns | +0.302 / +0.119 ns | +0.337 / +0.050 ns |
| Setup TNS | 0 | 0 | 0 | 0 |
| Instances changed by the ECO | <= 4% | | 4 of 50,154 (0.008%) | no ECO round |
| Frozen against the release before | pins and outline kept | kept (release 1.3) | kept | kept (release 1.4) |
| Gcell edges over capacity, routed | 0 | 0 | 0 | 0 |
| Power at typical, workload | at most 68.6 / 71.5 mW (grade: 56.8 mW) | 48.6 mW | 50.7 mW | 55.9 mW |
| Stream rate (`bench_stream_permille`) | >= 1000 | 1000 | 1000 | 1000 |
| Credit loop (`bench_credit_loop_cycles`) | <= 4 cycles | 4 | 4 | 4 |
| Cells after synthesis | about 32,000 (limit 96,000) | 34,575 | 34,575 | 34,781 |
| Context cache depth | 4 to 12 | 4 | 4 | 4 |
| Starting utilization | at most 53% | 51.4% | 51.4% | 51.4% |
| Static IR drop, worst rail | <= 3% | 0.10% | 0.10% | 0.10% |
| Clock skew / port register skew | sign-off's bounds | 219 / 96 ps | 219 / 96 ps | 363 / 108 ps |
| Line / branch coverage | >= 90% | 97.7% / 97.0% | the same | the same |
| Mutants caught, all / control | 85% / 70% | 96.7% / 85.0% | the same | the same |
| Views against flat timing, ports / periods | within 10 / 25 ps | 2.9 / 0.0 ps | 2.9 / 0.2 ps | 1.6 / 8.9 ps |
| Hand-off constraints, plain session | within 2 ps | 0.1 ps | 0.1 ps | 0.1 ps |
| Abstract without its antenna lines | release 1.4's SHA-256 | equal | equal | equal |
| DRC, LVS, antennas | clean | clean | clean | clean |
| Kit's density rules (`make density`) | all rules | all but TopMetal2's | the same | all but TopMetal2's |
| Global density, Activ / Metal1 to 5 / TopMetal1 | 35-55% / 35-60% / 25-70% | 36.0% / 40.2-54.6% / 43.5% | 36.0% / 40.2-54.6% / 43.6% | 36.1% / 39.9-53.6% / 42.3% |
| Least 800 um window, Metal1 to 5 | >= 25% | 33.0% (Metal2) | the same | 32.0% (Metal2) |

## Status

| Release | Commit | Base at 7.3 ns, setup / hold | ECO at 7.0 ns, setup / hold | ECO changes | Power, base / ECO | Run |
|---|---|---|---|---|---|---|
| 1.5 | cc00660 | release 1.4's, rebuilt byte for byte | release 1.4's, rebuilt byte for byte | 4 of 50,154 (0.008%) | 48.6 / 50.7 mW; 160 MHz grade 55.9 mW (+0.356 / +0.055 ns at 6.25 ns) | `release_07` |
| 1.4 | 4126cdd | +0.460 / +0.118 ns; with the fill as ground, +0.397 / +0.119 ns | +0.336 / +0.118 ns; with the fill as ground, +0.302 / +0.119 ns | 4 of 50,154 (0.008%) | 48.6 / 50.7 mW | `release_06` |
| 1.3 | 444e878 | +0.583 / +0.006 ns; with the fill as ground, +0.514 / +0.026 ns | +0.376 / +0.077 ns; with the fill as ground, +0.342 / +0.086 ns | 95 of 47,292 (0.20%) | 48.2 / 50.3 mW | `release_05` |
| 1.2 | 8539596 | +0.377 / +0.074 ns; with the fill as ground, +0.295 / +0.086 ns | +0.360 / +0.074 ns; with the fill as ground, +0.035 / +0.086 ns | 1 of 57,164 (0.002%) | 80.7 / 84.1 mW | `release_04` |
| 1.1 | 784b434 | +0.581 / +0.055 ns; with the fill as ground, +0.250 / +0.059 ns | +0.426 / +0.056 ns; with the fill as ground, +0.267 / +0.058 ns | 27 of 55,614 (0.05%) | 78.8 mW base | `release_03` |
| 1.0 | 76dd375 | +0.581 / +0.055 ns | +0.380 / +0.055 ns | 3 of 55,614 (0.01%) | | `release_02` |

Releases 1.1 to 1.5 fill the block and meet every density rule but TopMetal2's. Release 1.0 leaves the fill to the chip.

Release 1.5 adds the 160 MHz grade (6.25 ns) as a third database, built by
the same flow from release 1.4's RTL, constraints and floorplan in release
1.4's pins and outline, with no ECO round. A trial of release 1.4's flow at
6.25 ns found every path class meeting there, the worst being SRAM reads
whose macro access takes 88% of the period, so the RTL is unchanged and the
base and the ECO database are release 1.4's, rebuilt byte for byte
(`runs/speed_01.rst`). The grade repairs hold to 0.041 ns, derived from the
trial, instead of 0.1 ns. Crossings and resets are bounded to one period
where that is under 7.0 ns. The integration notes (160 MHz grade) give what
the chip does differently. Every figure above comes from run `release_07` (commit cc00660).

Release 1.4 added the clock trunk and the routed hold repair (integration notes, Release 1.4,
and `runs/clock_01.rst`).

| `core_clk` tree | Release 1.3 | Release 1.4 and 1.5 | 160 MHz grade |
|---|---|---|---|
| Insertion delay, slow / typical / fast | 1.850 / 1.178 / 0.796 ns | 1.655 / 1.059 / 0.721 ns | 1.728 / 1.117 / 0.769 ns |
| Cells from the pin to a register | 10 or 11 | 10 to 14 | 9 to 13 |
| Buffers / inverters / clock gates | 2,212 / 0 / 1,332 | 621 / 2,979 / 1,332 | 715 / 2,965 / 1,332 |
| Clock skew / port register skew | 240 / 112 ps | 219 / 96 ps | 363 / 108 ps |
| Clock power (buffers, gates, clock pins), typical | 24.16 mW | 24.49 mW | 28.07 mW at 6.25 ns |

Open:

- The platform's Liberty of the 256x64 SRAM has an output capacitance limit off by a factor of 1000, so the flow leaves the buffers behind those outputs to the ECO round (`runs/placement_05.rst`).
- The L_Q store is not used while a write burst holds the outbound FIFO, and an L_Q that then finds the queue full is still a protocol error (the specification, Credit loop, and bench run `test=lq_errors`).
- The functional patch stage serves small changes (`runs/patch_02.rst`), but one the size of the L_Q store would need a timing-driven incremental placement (`runs/patch_01.rst`).
- The layout's estimates keep nominal wire values, which the sign-off scales by 1.12 at the slow corner, so setup is repaired with margin on estimates and routed wires (`runs/extraction_01.rst`, `runs/release_04.rst`).
- The sign-off's extraction passes over the DEF's fill section, so a DEF with the fill as ground wires stands in (integration notes, Fill and antennas, and `runs/fill_01.rst`).
- Clock wires keep the fill off only on their own layer, which cost 37 ps of skew on release 1.2's base, where the fill's threshold and width were chosen (`runs/fill_03.rst`).
- TopMetal2's minimum density (TM2.c) can't be met by a block that must not draw TopMetal2, so it stays pending for the chip (integration notes, Fill and antennas).
- Activ reaches 36.0% against the kit's 35% with fill in the die's margin and SRAM halos alone (integration notes, Fill and antennas).
- Four mutants (15, 91, 94, 108) survive within the sign-off's bars, none with a case at the ports (`runs/release_05.rst`, Surviving mutants).
- The reset arcs of the timing views do not suit a reset timed against a clock at the chip (integration notes, Views against flat timing).
- The views and figures use the platform's cell Liberty (revision 0.1.3), not the kit's 0.1.4 (integration notes, Views).
- The 34,575 cells after synthesis are 8% above the plan's 32,000, and the 160 MHz grade's 34,781 are 8.7% above (`runs/release_05.rst`, `runs/speed_01.rst`, and the specification, Units).
- The 160 MHz grade's clock skew is 363 ps against the base's 219 ps: its netlist differs, and so does its tree, which was not tuned for it. The sign-off bounds port skew and clock-pin slew, which it meets (`runs/speed_01.rst`).
- The 160 MHz grade's workload power, 55.9 mW, is 0.9 mW under its 56.8 mW bar (`runs/release_07.rst`).
- The 160 MHz grade has no ECO round, so a later timing fix to it needs a round of its own.
- `core_clk`'s insertion delay is 1.655 ns at the slow corner against the 1.50 ns target, over a floor of 1.10 ns for this floorplan (the 160 MHz grade: 1.728 ns). Four trees were tried, and the two that came nearer broke the skew (`runs/clock_01.rst`). A host bridge balanced to release 1.3's tree must be balanced again (integration notes, Release 1.4).
- The workload power is 0.42 mW (0.9%) over release 1.3's on the base and 0.43 mW on the ECO database, for the new tree's inverter pairs and the routed hold repair's cells. Slower leaf edges saved power but broke the skew (`runs/clock_01.rst`, Power of the kept tree).
- Registers that hold behind no gate still take 4.9 mW at their clock pins and 5.2 mW in the tree above them (`runs/release_05.rst`, Power).
- The sign-off gives the registers' clock pins about twice the internal power that the router's timer does, for a cause not found (`runs/power_01.rst`).
- The ECO round's routing changes with the thread count, so a release is rebuilt at its own (`doc/flow.rst`, Releases).
- The whole sign-off leaves out density, the SRAMs' insides, equivalence with scan held off and 93 compare points that rest on random cycles (`runs/release_05.rst`, Not checked or left out).

## Use

`.ci/run` installs what the checks need and runs `make ci`, the landing test.
`doc/flow.rst` (Make targets) describes the other targets.

The project needs the machine's `signoff` command, which is its sign-off.
Only SIGNOFF PASS counts as signed off. `tools/README.rst` lists the
synthesis, place-and-route, simulation and equivalence tools with their
versions and which tool runs each step.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, flow and releases, review, models |
| `rtl/`, `tb/`, `model/` | RTL, testbench, protocol models |
| `constraints/`, `flow/`, `eco/`, `signoff/` | Constraints, layout, ECO round, sign-off configurations |
| `tools/` | Everything that names a tool |
| `runs/` | Records of the runs that decided something |
| `scripts/`, `tests/` | Own checks and their failing cases |
