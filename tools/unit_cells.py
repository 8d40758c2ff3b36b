#!/usr/bin/env python3
"""Cells per unit from the cell report of a synthesis that kept the modules apart."""

import re
import sys

# Units of the specification, with the modules each one takes in
CHANNEL_UNITS = ["xcvr_port", "iu_deframer", "iu_framer", "ready_buffer", "credit_counter",
                 "bus_sequencer", "queue_manager", "context_cache", "fifo_control",
                 "host_command_port", "host_data_port", "channel_data_path", "scsi_channel"]
SHARED_UNITS = ["register_port", "register_file", "reset_control", "scsi_engine"]
HELD = ("clock_gate", "sram_", "sync_2ff", "reset_sync")


def base(name):
    return name.split("$")[0]


def read_report(path):
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            current = None if header.group(1) == "design hierarchy" else header.group(1)
            if current:
                modules[current] = {"cells": 0, "submodules": []}
            in_submodules = False
            continue
        if current is None:
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules$", line):
            in_submodules = True
            continue
        submodule = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if in_submodules and submodule:
            modules[current]["submodules"] += [submodule.group(2)] * int(submodule.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if cell and cell.group(2).startswith("sg13g2_"):
            modules[current]["cells"] += int(cell.group(1))
        elif cell and not cell.group(2).startswith("RM_") and cell.group(2) != "cells":
            sys.exit(f"unit_cells: unknown cell {cell.group(2)} in {current}")
    return modules


def total(modules, name, units):
    """Own cells and those of every module below that is not a unit of its own."""
    count = modules[name]["cells"]
    for child in modules[name]["submodules"]:
        if base(child) not in units:
            if not base(child).startswith(HELD):
                sys.exit(f"unit_cells: {child} under {name} belongs to no unit")
            count += total(modules, child, units)
    return count


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py CELLS_REPORT")
    modules = read_report(sys.argv[1])
    if "scsi_engine" not in modules:
        sys.exit("unit_cells: no scsi_engine in the report")
    units = set(CHANNEL_UNITS + SHARED_UNITS)
    sums = {}
    for name in modules:
        if base(name) in units:
            sums[base(name)] = sums.get(base(name), 0) + total(modules, name, units)

    # Instances of each unit below the top, to check that every module was counted once
    def count_instances(name, seen):
        for child in modules[name]["submodules"]:
            seen[base(child)] = seen.get(base(child), 0) + 1
            count_instances(child, seen)
    instances = {"scsi_engine": 1}
    count_instances("scsi_engine", instances)
    for unit in CHANNEL_UNITS:
        if instances.get(unit) != 2:
            sys.exit(f"unit_cells: {unit} has {instances.get(unit, 0)} instances, not one per channel")

    print(f"{'unit':<20} {'both channels':>14}")
    for unit in CHANNEL_UNITS:
        print(f"{unit:<20} {sums[unit]:>14}")
    shared = sum(sums[unit] for unit in SHARED_UNITS)
    channels = sum(sums[unit] for unit in CHANNEL_UNITS)
    print(f"{'shared part':<20} {shared:>14}")
    print(f"{'total':<20} {channels + shared:>14}")


main()
