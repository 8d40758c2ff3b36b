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

Release 1.8's base (`make pictures`, run `release_10`).

## Targets and results

Release 1.8 (`runs/release_10.rst`). The sign-off passes over the DEF's fill
section, so the fill is timed apart as ground wires (`make fill-signoff-timing`).
The ECO round changed nothing in this release, so the ECO database is the base
timed at 7.0 ns, and the sign-off can't run its frozen check on it (see Open).

| Target | Specification | Base (7.3 ns) | ECO (7.0 ns) | 160 MHz grade (6.25 ns) |
|---|---|---|---|---|
| `make signoff`, `--release` | SIGNOFF PASS | PASS, 31 checks | OPEN, 30 checks passed, frozen open; `--release` FAIL (frozen) | PASS, 31 checks |
| Setup slack, slow corner | >= 0 | +0.719 ns | +0.419 ns | +0.406 ns |
| Hold slack, all corners | >= 0 (grade: >= +0.030) | +0.130 ns | +0.130 ns | +0.055 ns |
| Setup / hold, fill as ground wires | >= +0.10 / >= 0 (grade: >= 0 / +0.030) | +0.670 / +0.129 ns | +0.370 / +0.129 ns | +0.320 / +0.054 ns |
| Setup TNS | 0 | 0 | 0 | 0 |
| Instances changed by the ECO | <= 4% | | none of 52,193 | no ECO round |
| Frozen against its start | pins and outline kept (ECO: logic, pins, outline, tree) | kept (release 1.7) | not judged by the sign-off; DEF and GDS equal the base's (`make eco-unchanged`) | kept (release 1.7) |
| Gcell edges over capacity, routed | 0 | 0 | 0 | 0 |
| Power at typical, workload | at most 68.6 / 71.5 mW (grade: 56.8 mW) | 49.2 mW | 51.3 mW | 56.7 mW |
| Stream rate (`bench_stream_permille`) | >= 1000 | 1000 | 1000 | 1000 |
| Credit loop (`bench_credit_loop_cycles`) | <= 4 cycles | 4 | 4 | 4 |
| Cells after synthesis | about 32,000 (limit 96,000) | 35,911 | 35,911 | 36,176 |
| Context cache depth | 4 to 12 | 4 | 4 | 4 |
| Starting utilization | at most 53% | 52.2% | 52.2% | 52.2% |
| Static IR drop, worst rail | <= 3% | 0.12% | 0.13% | 0.10% |
| Clock skew / port register skew | sign-off's bounds | 228 / 105 ps | 228 / 105 ps | 254 / 141 ps |
| Line / branch coverage | >= 90% | 97.9% / 97.7% | 97.9% / 97.6% | 97.8% / 97.4% |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90.0% | the same | the same |
| Views against flat timing, ports / periods | within 10 / 25 ps | 2.8 / 2.6 ps | 2.8 / 2.6 ps | 3.4 / 2.4 ps |
| Hand-off constraints, plain session | within 2 ps | 0.1 ps | 0.1 ps | 0.1 ps |
| Abstract without its antenna lines | release 1.5's SHA-256 | equal | equal | equal |
| DRC, LVS, antennas | clean | clean | clean | clean |
| Kit's density rules (`make density`) | all rules | all but TopMetal2's | all but TopMetal2's | all but TopMetal2's |
| Global density, Activ / Metal1 to 5 / TopMetal1 | 35-55% / 35-60% / 25-70% | 36.1% / 39.9-54.9% / 44.1% | 36.1% / 39.9-54.9% / 44.1% | 36.2% / 40.1-53.8% / 43.6% |
| Least 800 um window, Metal1 to 5 | >= 25% | 31.7% (Metal2) | 31.7% (Metal2) | 34.2% (Metal2) |

## Status

| Release | Commit | Base at 7.3 ns, setup / hold | ECO at 7.0 ns, setup / hold | ECO changes | Power, base / ECO | Run |
|---|---|---|---|---|---|---|
| 1.8 | 32b7874 | +0.719 / +0.130 ns; with the fill as ground, +0.670 / +0.129 ns | +0.419 / +0.130 ns; with the fill as ground, +0.370 / +0.129 ns | none of 52,193; the base at 7.0 ns | 49.2 / 51.3 mW; 160 MHz grade 56.7 mW (+0.406 / +0.055 ns at 6.25 ns) | `release_10` |
| 1.7 | e84a832 | +0.662 / +0.130 ns; with the fill as ground, +0.577 / +0.128 ns | +0.407 / +0.130 ns; with the fill as ground, +0.323 / +0.128 ns | 3 of 51,388 (0.006%) | 48.6 / 50.7 mW; 160 MHz grade 56.9 mW (+0.418 / +0.048 ns at 6.25 ns) | `release_09` |
| 1.6 | c42b5de | +0.505 / +0.132 ns; with the fill as ground, +0.451 / +0.130 ns | +0.332 / +0.132 ns; with the fill as ground, +0.288 / +0.130 ns | 7 of 51,878 (0.01%) | 49.0 / 51.0 mW; 160 MHz grade 56.9 mW (+0.366 / +0.040 ns at 6.25 ns) | `release_08` |
| 1.5 | cc00660 | release 1.4's, rebuilt byte for byte | release 1.4's, rebuilt byte for byte | 4 of 50,154 (0.008%) | 48.6 / 50.7 mW; 160 MHz grade 55.9 mW (+0.356 / +0.055 ns at 6.25 ns) | `release_07` |
| 1.4 | 4126cdd | +0.460 / +0.118 ns; with the fill as ground, +0.397 / +0.119 ns | +0.336 / +0.118 ns; with the fill as ground, +0.302 / +0.119 ns | 4 of 50,154 (0.008%) | 48.6 / 50.7 mW | `release_06` |
| 1.3 | 444e878 | +0.583 / +0.006 ns; with the fill as ground, +0.514 / +0.026 ns | +0.376 / +0.077 ns; with the fill as ground, +0.342 / +0.086 ns | 95 of 47,292 (0.20%) | 48.2 / 50.3 mW | `release_05` |
| 1.2 | 8539596 | +0.377 / +0.074 ns; with the fill as ground, +0.295 / +0.086 ns | +0.360 / +0.074 ns; with the fill as ground, +0.035 / +0.086 ns | 1 of 57,164 (0.002%) | 80.7 / 84.1 mW | `release_04` |
| 1.1 | 784b434 | +0.581 / +0.055 ns; with the fill as ground, +0.250 / +0.059 ns | +0.426 / +0.056 ns; with the fill as ground, +0.267 / +0.058 ns | 27 of 55,614 (0.05%) | 78.8 mW base | `release_03` |
| 1.0 | 76dd375 | +0.581 / +0.055 ns | +0.380 / +0.055 ns | 3 of 55,614 (0.01%) | | `release_02` |

Releases 1.1 to 1.8 fill the block and meet every density rule but TopMetal2's. Release 1.0 leaves the fill to the chip.

Release 1.8 mends the FIFO control's cut points. While the host held the read
stream, a second read IU cut by a bus reset overwrote the first one's cut, so
the first burst carried the second IU's words, the second the next task's, and
the read stream stalled. The cuts now wait in a queue of six, in the order of
the bursts (`runs/fixes_03.rst`). The rule at the ports is unchanged (interface
description, Completion stream). Two bench cases in the `errors` run fail on
release 1.7's RTL and pass on the mended one, the first on both channels. All
three databases were laid out again by a new run of the flow, in release 1.7's
pins and outline. The ECO round found the new base above its aim at 7.0 ns and
changed nothing. The integration notes (Release 1.8) list the figures that a
chip sees move. Every figure above comes from run `release_10` (commit
32b7874), but for the views of the 160 MHz grade, which were written after the
fix of their reset-arcs script (`runs/release_10.rst`, Hand-off).

Release 1.7 mended the queue manager's search for an aborted task in the
selection queue, which missed a task placed past the ring's wrap
(`runs/fixes_02.rst`).

Release 1.6 fixed ten faults that were found at the ports of release 1.5's RTL
(`runs/fixes_01.rst`), and two rules at the ports changed with them, as the
interface description states: a connection ends only with room in the inbound
FIFO and the L_Q store for the largest offset in use, and from a bus reset or
protocol error until every task has ended the channel takes no NEW TASK but
still takes an ABORT.

Release 1.5 added the 160 MHz grade (6.25 ns) as a third database, built by
the same flow from the same RTL in the same pins and outline, with no ECO
round, and a hold margin of 0.041 ns derived from its trial
(`runs/speed_01.rst`, integration notes, 160 MHz grade).

Release 1.4 added the clock trunk and the routed hold repair (integration notes, Release 1.4,
and `runs/clock_01.rst`).

| `core_clk` tree | Release 1.7 | Release 1.8 | 160 MHz grade, release 1.8 |
|---|---|---|---|
| Insertion delay, slow / typical / fast | 1.598 / 1.020 / 0.693 ns | 1.927 / 1.239 / 0.848 ns | 1.783 / 1.145 / 0.779 ns |
| Clock skew / port register skew | 325 / 114 ps | 228 / 105 ps | 254 / 141 ps |
| Clock-pin slew (`clock_slew_ps`) | 54 ps | 63 ps | 56 ps |

The insertion delays are the sign-off's mean clock arrival at the registers, and the skew the
spread of those arrivals at the slow corner.

Open:

- The ECO round changed no cell on release 1.8's base, so the ECO database is the base byte for byte, and the sign-off stops its frozen check with 'frozen.start is the final layout itself'. The check stands open in a `tool:` row of `signoff/pending`, so the ECO database's `make signoff` verdict is SIGNOFF OPEN and its `--release` run fails. `make eco-unchanged`, in `make signoff`, stands in by comparing the ECO database's DEF and GDS with the base's (`runs/release_10.rst`).
- The bench reaches the cut of an IU answered after its bus reset only through a reset timed to a few cycles, which the ports can't tell from the usual cut, and six pending cuts, the most the FIFO control holds, rest on reasoning and no bench case (`runs/fixes_03.rst`).
- The platform's Liberty of the 256x64 SRAM has an output capacitance limit off by a factor of 1000, so the flow leaves the buffers behind those outputs to the ECO round (`runs/placement_05.rst`).
- The L_Q store is not used while a write burst holds the outbound FIFO, and an L_Q that then finds the queue full is still a protocol error (the specification, Credit loop, and bench run `test=lq_errors`).
- The functional patch stage (`eco/patch.mk`) serves small changes, but one the size of the L_Q store, or of release 1.6's fixes, needs a new run of the flow (`runs/patch_01.rst`). It has not run on release 1.6's or 1.7's base, so the fixes of releases 1.7 and 1.8 were laid out by new runs of the flow. It is in neither `make signoff` nor CI, and last ran at commit 608daac (`runs/patch_02.rst`).
- The layout's estimates keep nominal wire values, which the sign-off scales by 1.12 at the slow corner, so setup is repaired with margin on estimates and routed wires (`runs/extraction_01.rst`, `runs/release_04.rst`).
- The sign-off's extraction passes over the DEF's fill section, so a DEF with the fill as ground wires stands in (integration notes, Fill and antennas, and `runs/fill_01.rst`).
- Clock wires keep the fill off only on their own layer, which cost 37 ps of skew on release 1.2's base, where the fill's threshold and width were chosen (`runs/fill_03.rst`).
- TopMetal2's minimum density (TM2.c) can't be met by a block that must not draw TopMetal2, so it stays pending for the chip (integration notes, Fill and antennas).
- Activ reaches 36.1% against the kit's 35% with fill in the die's margin and SRAM halos alone (integration notes, Fill and antennas).
- Three mutants survive within the sign-off's bars (29 of 30 and 18 of 20 caught). One, in the idle task engine's reply at a bus reset, has no case at the ports. The other two are the clock enable of channel 0 and the reset of a deframer flag (`runs/fixes_01.rst`).
- A target that stays in DATA IN after a write's L_Q must wait until the engine has answered that L_Q before it sends more words, since the deframer cannot tell a write's L_Q from a read's sooner. An earlier word is a protocol error (interface description, Flow control in DATA IN).
- With a target of offset 255 in use, every connection ends with at most 6 words in the inbound FIFO, so while the host holds the read stream, connections end only as the host drains it (interface description, Flow control in DATA IN).
- An ABORT taken within four cycles before the engine raises `arb_start` for the framed task does not stop the command, which is then sent and aborted with ABORT TASK (interface description, ABORT TASK).
- The bus model of the bench ends a command phase as soon as a test asks for a bus reset, and takes the engine's legal ACK of that cycle as an error, so a sweep of resets across command phases is not in the bench (`runs/fixes_01.rst`).
- The bench case of release 1.7's fix follows the head of the selection queue from outside, counting commands sent, selection time-outs and aborts of queued tasks. A command phase that a bus reset cuts after `sel_done` is not counted, so a change to the earlier cases of the `errors` run could let the case pass without reaching the ring's wrap (`runs/fixes_02.rst`).
- The reset arcs of the timing views do not suit a reset timed against a clock at the chip (integration notes, Views against flat timing).
- The views and figures use the platform's cell Liberty (revision 0.1.3), not the kit's 0.1.4 (integration notes, Views).
- The 35,911 cells after synthesis are 12.2% above the plan's 32,000, and the 160 MHz grade's 36,176 are 13.1% above, for the fixes of release 1.6 and the cut queue of release 1.8 (`runs/fixes_01.rst`, `runs/fixes_03.rst`, and the specification, Units).
- The 160 MHz grade's tree was not tuned for it. Its `reg_clk` insertion is 0.799 ns at the slow corner against the base's 0.468 ns (`runs/release_10.rst`).
- The 160 MHz grade's views were written at commit 4b81b61 and not at the release commit, whose script for the reset arcs refused the grade's slow model: a reset synchronizer is the grade's latest `reg_clk` sink, so the model written with those clock pins at zero latency has a longest `reg_clk` tree path 2.8 ps shorter. The script now lets either tree path of that model be shorter, never longer, and the base's and the ECO database's views come out the same (`runs/release_10.rst`, Hand-off).
- The 160 MHz grade has no ECO round, so a later timing fix to it needs a round of its own.
- `core_clk`'s insertion delay is 1.927 ns at the slow corner against the 1.50 ns target (the 160 MHz grade: 1.783 ns). Release 1.8's new placement gave a tree 0.329 ns longer than release 1.7's, with its arrivals spread over 228 ps against 325 ps. Four trees were tried in release 1.4 (`runs/clock_01.rst`). A host bridge balanced to release 1.7's tree must be balanced again (integration notes, Release 1.8).
- The workload power of the base, 49.19 mW, and of the ECO database, 51.27 mW, are 0.54 and 0.56 mW above release 1.7's, for the cut queue and the new placement (`runs/release_10.rst`).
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
