#!/usr/bin/env python3
"""Workload power of a sign-off run by group, by unit and by memory, and the shares that a change could cut."""

import argparse
import collections
import json
import math
import pathlib
import re
import sys

TOLERANCE = 0.005

# Units by hierarchical name, the first match counting
CHANNEL_UNITS = [
    ("u_queue_manager.", "queue manager"),
    ("u_context_cache.", "context cache"),
    ("u_bus_sequencer.", "bus sequencer"),
    ("u_host_command_port.", "host command port"),
    ("u_data_path.u_host_data_port.", "host data port"),
    ("u_data_path.u_iu_framer.", "IU framer"),
    ("u_data_path.u_iu_deframer.", "IU deframer"),
    ("u_data_path.u_fifo_control.", "FIFO control"),
    ("u_data_path.u_ready_buffer.", "ready buffer"),
    ("u_data_path.u_xcvr_port.", "xcvr port"),
    ("u_data_path.u_credit_counter.", "credit counter"),
    ("u_data_path.", "data path, other"),
]
SHARED_UNITS = [
    ("u_register_file.", "register file"),
    ("u_register_port.", "register port"),
    ("u_reset_control.", "reset control"),
]
CHANNEL = re.compile(r"u_channel(\d+)\.(.*)")
SRAMS = "SRAMs"
CHANNEL_CONTROL = "channel control"
TOP = "top"

# A register holds when its output changes in fewer than this share of its clock's cycles.
HOLDING = 0.01

# What each memory's read data is loaded by, in the cycle after the read edge
CONSUMERS = {
    "u_fifo_out": "IU framer: host_word while fetch_returning is high and flush low. IU deframer: a stored L_Q "
                  "record a cycle later from host_word, into replay_record (replay_step 3) or, as the second word "
                  "of a data record, into the wait queue (replay_push)",
    "u_fifo_in": "host data port: captured_word while returning_valid is high for a word of the FIFO "
                 "(returning_zero low)",
    "u_queue_a": "queue manager: queue_a_row, at ab_stage1 with table A picked and the control clock running",
    "u_queue_b": "queue manager: queue_b_row, at ab_stage1 with table B picked and the control clock running",
    "u_queue_c": "queue manager: queue_c_row, at c_stage1 with the control clock running",
    "u_nexus": "queue manager: nexus_row, in NEXUS_WAIT or the sweep's read phase with the control clock running",
}


class Refusal(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Refusal(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Refusal(f"{where}: {text!r} is not finite")
    return value


def table_lines(path, header):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Refusal(f"no file {path}")
    with open(path) as lines:
        first = lines.readline().rstrip("\n")
        if first != "\t".join(header):
            raise Refusal(f"{path}: the header is {first!r}, not {chr(9).join(header)!r}")
        for count, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Refusal(f"{path}:{count}: {len(fields)} fields, not {len(header)}")
            yield f"{path}:{count}", fields


# Inputs

def read_signoff(run):
    report_path = pathlib.Path(run) / "report.json"
    if not report_path.is_file():
        raise Refusal(f"no file {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Refusal(f"{report_path}: {error}")
    power_check = report.get("checks", {}).get("power")
    if not power_check:
        raise Refusal(f"{report_path}: no power check")
    figures = {}
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "leakage_power_mw", "workload_ns"):
        figure = power_check.get("figures", {}).get(name)
        if not figure or not isinstance(figure.get("value"), (int, float)):
            raise Refusal(f"{report_path}: the power check has no figure {name}")
        figures[name] = float(figure["value"])
    run_text = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", run_text)
    if not found:
        raise Refusal(f"{report_path}: the power check's total names no run, mode and corner")
    figures["bench_run"], figures["mode"], figures["corner"] = found.groups()
    figures["name"] = report.get("name", "?")

    instances = {}
    path = pathlib.Path(run) / "power" / "instances.tsv"
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for where, fields in table_lines(path, header):
        name = fields[0]
        if name in instances:
            raise Refusal(f"{where}: {name} is listed twice")
        values = [number(text, where) for text in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise Refusal(f"{where}: the total of {name} is not the sum of its parts")
        instances[name] = (fields[1], values[0], values[1], values[2])
    if not instances:
        raise Refusal(f"{path}: no instance")
    return figures, instances


def read_split(path):
    header = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "clock_only_internal_w",
              "clock_toggles_per_s", "output_toggles_per_s"]
    kinds = {"register", "macro", "clock_gate", "clock_network", "logic"}
    split = {}
    for where, fields in table_lines(path, header):
        name, cell, kind = fields[:3]
        if kind not in kinds:
            raise Refusal(f"{where}: unknown kind {kind!r}")
        if name in split:
            raise Refusal(f"{where}: {name} is listed twice")
        values = [number(text, where) for text in fields[3:]]
        split[name] = {"cell": cell, "kind": kind, "internal": values[0], "switching": values[1],
                       "leakage": values[2], "clock_only": values[3], "clock_rate": values[4],
                       "output_rate": values[5]}
    return split


def read_nets(path):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    ports = {}
    for where, (net, instance, pin, role) in table_lines(path, ["net", "instance", "pin", "role"]):
        if role == "driver":
            drivers[net].append(instance)
        elif role == "load":
            loads[net].append(instance)
        elif role != "other":
            raise Refusal(f"{where}: unknown role {role!r}")
        if instance == "PORT":
            ports[pin] = net
    return drivers, loads, ports


def read_clocks(path):
    clocks = []
    for where, (clock, source, period) in table_lines(path, ["clock", "source", "period_ns"]):
        clocks.append((clock, source, number(period, where)))
    if not clocks:
        raise Refusal(f"{path}: no clock")
    return clocks


ACCESS_LINE = re.compile(r"SRAM (\S+) (\w+) ([AB]) cycles (\d+) enables (\d+) writes (\d+) reads (\d+) used (\d+)")


def read_accesses(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Refusal(f"no file {path}")
    rows = []
    passed = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("SRAM"):
            continue
        found = ACCESS_LINE.fullmatch(line.strip())
        if not found:
            raise Refusal(f"{path}:{count}: unparsed line {line!r}")
        scope, memory, port = found.group(1, 2, 3)
        channel = re.search(r"\bu_channel(\d+)\.", scope)
        if not channel:
            raise Refusal(f"{path}:{count}: no channel in {scope}")
        cycles, enables, writes, reads, used = (int(text) for text in found.groups()[3:])
        if enables != writes + reads or used > reads:
            raise Refusal(f"{path}:{count}: the counts do not add up")
        if any((row["channel"], row["memory"], row["port"]) == (int(channel.group(1)), memory, port) for row in rows):
            raise Refusal(f"{path}:{count}: a second count of {scope} {memory} {port}")
        rows.append({"channel": int(channel.group(1)), "memory": memory, "port": port, "cycles": cycles,
                     "enables": enables, "writes": writes, "reads": reads, "used": used})
    if not passed:
        raise Refusal(f"{path}: the bench run did not pass")
    if not rows:
        raise Refusal(f"{path}: no SRAM line")
    return rows


# Units

def unit_of(name, kind):
    found = CHANNEL.match(name)
    if found:
        scope, rest = f"channel {found.group(1)}", found.group(2)
        if kind == "macro":
            return scope, SRAMS
        for prefix, unit in CHANNEL_UNITS:
            if rest.startswith(prefix):
                return scope, unit
        return scope, CHANNEL_CONTROL
    for prefix, unit in SHARED_UNITS:
        if name.startswith(prefix):
            return "shared", unit
    return "shared", TOP


def cone_masks(members, neighbours, endpoint_bit):
    """Bit mask of the endpoints that each member reaches through other members."""
    masks = {}
    visiting = set()
    for root in sorted(members):
        if root in masks:
            continue
        stack = [(root, iter(neighbours(root)))]
        visiting.add(root)
        mask = {root: 0}
        while stack:
            node, pending = stack[-1]
            advanced = False
            for other in pending:
                if other in endpoint_bit:
                    mask[node] |= endpoint_bit[other]
                elif other in members:
                    if other in masks:
                        mask[node] |= masks[other]
                    elif other in visiting:
                        raise Refusal(f"combinational loop through {other}")
                    else:
                        visiting.add(other)
                        mask[other] = 0
                        stack.append((other, iter(neighbours(other))))
                        advanced = True
                        break
            if not advanced:
                stack.pop()
                visiting.discard(node)
                masks[node] = mask.pop(node)
                if stack:
                    mask[stack[-1][0]] |= masks[node]
    return masks


# Report

def mw(watts):
    return f"{watts * 1e3:.3f}" if abs(watts) >= 5e-7 else "0.000"


def offset(part, whole):
    change = 100.0 * (part / whole - 1)
    return f"{change:+.3f} %" if abs(change) >= 5e-4 else "0.000 %"


def share(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "-"


def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def breakdown(arguments):
    figures, signoff = read_signoff(arguments.run)
    split = read_split(arguments.split)
    drivers, loads, ports = read_nets(arguments.nets)
    clocks = read_clocks(arguments.clocks)
    accesses = read_accesses(arguments.accesses)
    total_signoff = figures["power_mw"] * 1e-3

    # The layout tool must give the sign-off's own figure of every instance.
    missing = set(split) ^ set(signoff)
    if missing:
        name = sorted(missing)[0]
        where = "the sign-off's table" if name in split else "the split"
        raise Refusal(f"{len(missing)} instances are in one table only, such as {name}, missing from {where}")
    difference = sum(abs(split[name]["internal"] + split[name]["switching"] + split[name]["leakage"]
                         - sum(signoff[name][1:])) for name in split)
    if difference > TOLERANCE * total_signoff:
        raise Refusal(f"the split's power differs from the sign-off's by {mw(difference)} mW in all "
                      f"(more than {100 * TOLERANCE} % of {figures['power_mw']:.2f} mW)")

    def power(name):
        return signoff[name][1] + signoff[name][2]

    def leakage(name):
        return signoff[name][3]

    # Clock tree: buffers and gates reached from the clock sources without passing a register or memory
    outputs = collections.defaultdict(list)
    for net, names in drivers.items():
        for name in names:
            outputs[name].append(net)
    inputs = collections.defaultdict(list)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)
    clock_ports = {source for _, source, _ in clocks}
    missing_ports = clock_ports - set(ports)
    if missing_ports:
        raise Refusal(f"no net on the clock sources {sorted(missing_ports)}")
    clock_nets = [ports[source] for source in sorted(clock_ports)]
    tree = set()
    stack = list(clock_nets)
    while stack:
        for name in loads[stack.pop()]:
            if name in split and split[name]["kind"] in ("clock_network", "clock_gate") and name not in tree:
                tree.add(name)
                stack.extend(outputs[name])
    clock_network_data = [name for name, entry in split.items()
                          if entry["kind"] in ("clock_network", "clock_gate") and name not in tree]

    registers = [name for name, entry in split.items() if entry["kind"] == "register"]
    macros = [name for name, entry in split.items() if entry["kind"] == "macro"]
    gates = sorted(name for name in tree if split[name]["kind"] == "clock_gate")
    buffers = sorted(name for name in tree if split[name]["kind"] != "clock_gate")
    logic = [name for name, entry in split.items() if entry["kind"] == "logic"] + clock_network_data

    clock_pins = sum(split[name]["clock_only"] for name in registers)
    groups = [
        ("clock tree: buffers and inverters", sum(power(name) for name in buffers)),
        ("clock tree: clock gates", sum(power(name) for name in gates)),
        ("clock tree: registers' clock pins", clock_pins),
        ("registers", sum(power(name) for name in registers) - clock_pins),
        ("combinational logic", sum(power(name) for name in logic)),
        ("SRAM macros", sum(power(name) for name in macros)),
        ("leakage", sum(leakage(name) for name in split)),
    ]
    total = sum(value for _, value in groups)
    if abs(total - total_signoff) > TOLERANCE * total_signoff:
        raise Refusal(f"the groups add up to {mw(total)} mW, {offset(total, total_signoff)} from the "
                      f"sign-off's {figures['power_mw']:.2f} mW")

    # The sign-off's own groups, by the split's kinds
    by_kind = collections.Counter()
    for name, entry in split.items():
        by_kind[entry["kind"]] += sum(signoff[name][1:])
    for kinds, figure in ((("clock_network", "clock_gate"), "clock_power_mw"), (("register",), "sequential_power_mw"),
                          (("logic",), "combinational_power_mw"), (("macro",), "macro_power_mw")):
        ours = sum(by_kind[kind] for kind in kinds)
        if abs(ours - figures[figure] * 1e-3) > TOLERANCE * figures[figure] * 1e-3 + 1e-9:
            raise Refusal(f"the split's {'/'.join(kinds)} cells take {mw(ours)} mW, and the sign-off's "
                          f"{figure} is {figures[figure]:.3f} mW")

    # Units of the named cells, and cones for the rest
    endpoints = registers + macros + gates
    endpoint_bit = {name: 1 << index for index, name in enumerate(endpoints)}
    unit_mask = collections.defaultdict(int)
    unit_by_name = {}
    for name in endpoints:
        unit = unit_of(name, split[name]["kind"])
        unit_by_name[name] = unit
        unit_mask[unit] |= endpoint_bit[name]
    members = set(buffers) | set(logic)

    def fanout(name):
        return [load for net in outputs[name] for load in loads[net] if load != "PORT"]

    def fanin(name):
        return [driver for net in inputs[name] for driver in drivers[net] if driver != "PORT"]

    fanout_masks = cone_masks(members, fanout, endpoint_bit)
    fanin_masks = cone_masks(members, fanin, endpoint_bit)

    unit_shares = {}
    rule_counts = collections.Counter()
    for name in members:
        mask = fanout_masks[name] or fanin_masks[name]
        rule = "fanout" if fanout_masks[name] else ("fanin" if mask else "neither, to the top")
        if not mask:
            unit_shares[name] = {("shared", TOP): 1.0}
        else:
            reached = mask.bit_count()
            unit_shares[name] = {unit: (mask & bits).bit_count() / reached
                                 for unit, bits in unit_mask.items() if mask & bits}
            if len(unit_shares[name]) > 1:
                rule += ", several units"
        rule_counts[rule] += 1

    columns = ["clock tree", "registers", "logic", "SRAM", "leakage"]
    units = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    for name in endpoints:
        unit = unit_by_name[name]
        kind = split[name]["kind"]
        if kind == "register":
            units[unit]["clock tree"] += split[name]["clock_only"]
            units[unit]["registers"] += power(name) - split[name]["clock_only"]
        elif kind == "macro":
            units[unit]["SRAM"] += power(name)
        else:
            units[unit]["clock tree"] += power(name)
        units[unit]["leakage"] += leakage(name)
    for name in members:
        column = "clock tree" if name in tree else "logic"
        for unit, weight in unit_shares[name].items():
            units[unit][column] += weight * power(name)
            units[unit]["leakage"] += weight * leakage(name)
    for name in split:
        if name not in members and name not in endpoint_bit:
            raise Refusal(f"{name} has no unit")
    unit_total = sum(sum(values.values()) for values in units.values())
    if abs(unit_total - total) > 1e-9 * total:
        raise Refusal(f"the units add up to {mw(unit_total)} mW, not {mw(total)} mW")

    # Memories: access counts beside their power
    workload_s = figures["workload_ns"] * 1e-9
    memory_rows = []
    cycles = {row["cycles"] for row in accesses}
    if len(cycles) != 1:
        raise Refusal(f"the probes counted different cycles: {sorted(cycles)}")
    cycles = cycles.pop()
    core_periods = [period for _, _, period in clocks]
    if not any(abs(cycles * period - figures["workload_ns"]) <= 2 * period for period in core_periods):
        raise Refusal(f"{cycles} cycles of the probe's clock do not span the sign-off's workload of "
                      f"{figures['workload_ns']} ns at any clock period {core_periods}")
    by_memory = collections.defaultdict(list)
    for row in accesses:
        by_memory[(row["channel"], row["memory"])].append(row)
    macro_of = {}
    for (channel, memory) in by_memory:
        found = [name for name in macros if name.startswith(f"u_channel{channel}.{memory}.")]
        if len(found) != 1:
            raise Refusal(f"no single macro under u_channel{channel}.{memory}: {found}")
        macro_of[(channel, memory)] = found[0]
    unmatched = set(macros) - set(macro_of.values())
    if unmatched:
        raise Refusal(f"no access counts for {sorted(unmatched)}")
    dropped_energy = 0.0
    idle_power = 0.0
    for key in sorted(by_memory):
        name = macro_of[key]
        idle = split[name]["clock_only"]
        access_power = power(name) - idle
        enables = sum(row["enables"] for row in by_memory[key])
        per_access = access_power * workload_s / enables if enables else 0.0
        busiest = max(row["enables"] for row in by_memory[key]) / cycles
        idle_power += idle * (1 - busiest)
        for row in by_memory[key]:
            dropped = row["reads"] - row["used"]
            dropped_energy += dropped * per_access
            memory_rows.append([f"u_channel{row['channel']}.{row['memory']}", row["port"], row["enables"],
                                f"{row['enables'] / cycles:.3f}", row["writes"], row["reads"], row["used"], dropped,
                                mw(power(name)) if row is by_memory[key][0] else "",
                                f"{per_access * 1e12:.1f}" if row is by_memory[key][0] and enables else ""])

    # Shares that a change could cut
    free_rates = [2.0 / (period * 1e-9) for _, _, period in clocks]

    def free_running(rate):
        return any(rate >= 0.99 * free for free in free_rates)

    holding = [name for name in registers if free_running(split[name]["clock_rate"])
               and split[name]["output_rate"] < HOLDING * split[name]["clock_rate"] / 2]
    holding_mask = sum(endpoint_bit[name] for name in holding)
    register_mask = sum(endpoint_bit[name] for name in registers)
    holding_pins = sum(split[name]["clock_only"] for name in holding)
    free_registers = [name for name in registers if free_running(split[name]["clock_rate"])]

    def holding_share(name):
        mask = fanout_masks[name] & register_mask
        return (mask & holding_mask).bit_count() / mask.bit_count() if mask else 0.0

    leaf_buffers = [name for name in buffers if any(split[load]["kind"] == "register"
                                                      for load in fanout(name) if load in split)]
    free_buffers = [name for name in buffers if free_running(split[name]["output_rate"])]
    leaf_buffers = set(leaf_buffers)
    leaf_share = sum(power(name) * holding_share(name) for name in free_buffers if name in leaf_buffers)
    upper_share = sum(power(name) * holding_share(name) for name in free_buffers if name not in leaf_buffers)
    candidates = [
        (holding_pins, "clock pins of registers that hold",
         f"{len(holding)} of the {len(free_registers)} registers on a free-running clock change their output in "
         f"fewer than {100 * HOLDING:.0f} % of its cycles; a clock gate on their load enables stops their clock pins"),
        (leaf_share, "leaf clock buffers behind no gate",
         "leaf buffers on a free-running clock, in proportion to the holding registers that they drive; they go "
         "quiet with those registers once a gate sits above them"),
        (upper_share, "upper clock tree behind no gate",
         "buffers above the leaves on a free-running clock, in proportion to the holding registers below them"),
        (dropped_energy / workload_s, "SRAM reads whose data is dropped",
         "reads that no consumer loads, at each memory's mean energy per access"),
        (idle_power, "SRAM clocks in cycles without an access",
         "each memory's clock energy with its enables low, in the cycles that its busiest port leaves idle"),
    ]
    candidates.sort(key=lambda entry: -entry[0])

    # Report
    lines = [f"Workload power of {figures['name']}", "=" * len(f"Workload power of {figures['name']}"), ""]
    lines += [f"Sign-off run ``{arguments.run}``: {figures['power_mw']:.2f} mW on the bench run "
              f"{figures['bench_run']}, mode {figures['mode']}, corner {figures['corner']}, "
              f"{figures['workload_ns']:.1f} ns of workload ({cycles} cycles of the probes' clock).", ""]
    lines += ["Groups", "------", ""]
    lines.append(rst_table(["Group", "mW", "Share"],
                           [[label, mw(value), share(value, total)] for label, value in groups]
                           + [["total", mw(total), f"{offset(total, total_signoff)} from the sign-off"]]))
    lines += ["", f"The clock tree holds {len(buffers)} buffers and inverters and {len(gates)} clock gates, reached "
              f"from {', '.join(sorted(clock_ports))} without passing a register or a memory. The sign-off's clock "
              f"group also holds {len(clock_network_data)} cells of the memories' read data "
              f"({mw(sum(power(name) + leakage(name) for name in clock_network_data))} mW), which count as logic here. "
              f"The registers' clock pins are the internal power of the {len(registers)} registers with every pin but "
              f"the clock held still at its duty.", ""]

    lines += ["Units", "-----", ""]
    lines += ["Registers, memories and clock gates belong to the unit of their hierarchical name. A buffer or gate "
              "of the logic or the clock tree belongs to the units of the registers, memories and clock gates that "
              "its fanout reaches, and one that reaches several units is shared among them in proportion to the "
              "number of those it reaches in each. A cell whose fanout reaches none takes the units of its fanin "
              "the same way, and one with neither goes to the top.", ""]
    lines.append(rst_table(["Assignment", "Cells"], [[rule, count] for rule, count in sorted(rule_counts.items())]))
    lines.append("")
    scopes = sorted({scope for scope, _ in units}, key=lambda scope: (scope == "shared", scope))
    order = [unit for _, unit in CHANNEL_UNITS] + [SRAMS, CHANNEL_CONTROL] + [unit for _, unit in SHARED_UNITS] + [TOP]
    for scope in scopes:
        rows = []
        for unit in order:
            if (scope, unit) not in units:
                continue
            values = units[(scope, unit)]
            rows.append([unit] + [mw(values[column]) for column in columns] + [mw(sum(values.values()))])
        scope_total = sum(sum(units[key].values()) for key in units if key[0] == scope)
        rows.append(["total"] + [mw(sum(units[key][column] for key in units if key[0] == scope)) for column in columns]
                    + [mw(scope_total)])
        lines += [f"{scope.capitalize()}, {mw(scope_total)} mW ({share(scope_total, total)}), in mW:", ""]
        lines.append(rst_table(["Unit"] + columns + ["total"], rows))
        lines.append("")

    lines += ["Memories", "--------", ""]
    lines += [f"Counts of the bench run {figures['bench_run']} with the access probe bound into each channel. A read "
              f"is used when the consumer's register loads its data in the cycle after the read edge, in which it "
              f"is valid on the macro's output. Power is the macro's internal and switching power at the sign-off, "
              f"and the energy per access is that power less its clock with every enable low, over the enable "
              f"cycles of both ports.", ""]
    lines.append(rst_table(["Memory", "Port", "Enables", "Per cycle", "Writes", "Reads", "Used", "Dropped", "mW",
                            "pJ per access"], memory_rows))
    lines += ["", "Consumers that count a read as used:", ""]
    lines.append(rst_table(["Memory", "Loaded by"], [[memory, text] for memory, text in CONSUMERS.items()]))
    lines.append("")

    lines += ["Shares that a change could cut", "------------------------------", ""]
    lines.append(rst_table(["Rank", "Share", "mW", "Of total", "Cause"],
                           [[rank, label, mw(value), share(value, total), cause]
                            for rank, (value, label, cause) in enumerate(candidates, 1)]))
    holding_units = collections.Counter()
    for name in holding:
        holding_units[unit_by_name[name]] += split[name]["clock_only"]
    lines += ["", "Clock pins of holding registers by unit, the largest ten:", ""]
    lines.append(rst_table(["Scope", "Unit", "mW"], [[scope, unit, mw(value)] for (scope, unit), value
                                                      in holding_units.most_common(10)]))
    lines.append("")
    report = "\n".join(lines)
    pathlib.Path(arguments.out).write_text(report)
    return total, total_signoff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--split", required=True, help="instance table of flow/power_split.tcl")
    parser.add_argument("--nets", required=True, help="net connections of flow/power_split.tcl")
    parser.add_argument("--clocks", required=True, help="clock sources of flow/power_split.tcl")
    parser.add_argument("--accesses", required=True, help="log of the bench run with the access probe")
    parser.add_argument("--out", required=True, help="report")
    arguments = parser.parse_args()
    try:
        total, signoff = breakdown(arguments)
    except Refusal as refusal:
        print(f"power_breakdown: FAIL {refusal}")
        return 1
    print(f"power_breakdown: pass, the groups add up to {mw(total)} mW, "
          f"{offset(total, signoff)} from the sign-off's {mw(signoff)} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
