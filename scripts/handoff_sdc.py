#!/usr/bin/env python3
"""Write one corner's hand-off constraints from the signed-off SDC and the clock arrival measured on the layout."""
import argparse
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+)_outside -(max|min) "
                   r"(\[expr \{([^{}]*)\}\]|-?[0-9.]+) (.+)$")
REFERENCE = re.compile(r"^set (\w+)_outside \[at_mean_arrival (\w+)\]$")
PERIOD = re.compile(r"^set core_period \[sdc_setting CORE_PERIOD [0-9.]+\]$")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_arrival(path):
    figures = {}
    with open(path) as source:
        if source.readline().split() != ["clock", "register_clock_pin", "early_ns", "late_ns", "mean_ns"]:
            fail(f"{path} has no arrival table")
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            figures[fields[0]] = (float(fields[2]), float(fields[3]))
    if not figures:
        fail(f"{path} holds no clock")
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--period", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--arrival", action="append", required=True, metavar="MODE=FILE")
parser.add_argument("--out", required=True)
args = parser.parse_args()

arrival = {}
for item in args.arrival:
    mode, _, path = item.partition("=")
    arrival[mode] = read_arrival(path)
if len({tuple(sorted(figures)) for figures in arrival.values()}) != 1:
    fail("the modes measured different clocks")

with open(args.sdc) as source:
    lines = source.read().splitlines()

clocks = {}
out = [
    f"# scsi_engine constraints of the {args.database} database ({args.period} ns) at the {args.corner} corner only",
    f"# Written by scripts/handoff_sdc.py from {args.sdc}. The port delays hold the clock arrival of the",
    f"# {args.corner} corner, so read this file with that corner's Liberty and parasitics. Set SIGNOFF_MODE",
    "# to shift before reading it for scan shift.",
]
periods = 0
arrival_written = False
for number, line in enumerate(lines[1:], 2):
    if PERIOD.match(line):
        out.append(f"set core_period {args.period}")
        periods += 1
        continue
    if line == "source /opt/signoff/sdc.tcl":
        continue
    match = REFERENCE.match(line)
    if match:
        prefix, clock = match.groups()
        clocks[prefix] = clock
        if not arrival_written:
            out += [
                f"# Clock arrival at the registers, {args.corner} corner, in ns",
                "# Port delays count from the register clocked nearest the mean arrival of its clock, as the",
                "# sign-off times them: its late arrival under -max delays and its early arrival under -min.",
                "set clock_arrival {",
            ]
            width = max(len(mode) for mode in arrival)
            for mode, figures in arrival.items():
                entries = " ".join(f"{name} {{{early:.4f} {late:.4f}}}" for name, (early, late) in figures.items())
                out.append(f"    {mode:<{width}} {{{entries}}}")
            out.append("}")
            arrival_written = True
        if clock not in arrival[next(iter(arrival))]:
            fail(f"line {number}: no arrival measured for {clock}")
        out.append(f"lassign [dict get $clock_arrival $mode {clock}] {prefix}_early {prefix}_late")
        continue
    match = DELAY.match(line)
    if match:
        command, prefix, bound, value, inner, targets = match.groups()
        if prefix not in clocks:
            fail(f"line {number}: {prefix}_outside is used before it is set")
        side = "late" if bound == "max" else "early"
        sign = "+" if command == "set_input_delay" else "-"
        expression = inner if inner is not None else value
        out.append(f"{command} -clock {clocks[prefix]} -{bound} [expr {{{expression} {sign} ${prefix}_{side}}}] {targets}")
        continue
    out.append(line)
    if line.startswith("create_clock -name reg_clk"):
        out += ["", "# Built clock trees", "set_propagated_clock [all_clocks]"]

if periods != 1:
    fail(f"{args.sdc}: expected one core_period setting, found {periods}")
if not clocks:
    fail(f"{args.sdc}: no at_mean_arrival reference found")
left = [line for line in out if re.search(r"at_mean_arrival|_outside|/opt/|^\s*source ", line)]
if left:
    fail(f"lines still depend on the sign-off's SDC procedures: {left[:3]}")

with open(args.out, "w") as target:
    target.write("\n".join(out) + "\n")
print(f"handoff_sdc: {args.out}, clocks {', '.join(clocks.values())}, modes {', '.join(arrival)}")
