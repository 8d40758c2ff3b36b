#!/usr/bin/env python3
"""Compare the port slacks of a block's timing views with those of its flat layout."""
import sys


def read(path):
    table = {}
    with open(path) as source:
        header = source.readline().split()
        if header != ["port", "direction", "setup_ns", "hold_ns"]:
            sys.exit(f"compare_views: {path} has no port table")
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"compare_views: {path}:{number}: unparsed line: {line.strip()}")
            table[fields[0]] = fields[2:]
    if not table:
        sys.exit(f"compare_views: {path} holds no ports")
    return table


def read_waived(path):
    waived = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in ("setup", "hold"):
                sys.exit(f"compare_views: {path}:{number}: unparsed line: {line.strip()}")
            waived[(fields[0], fields[1])] = fields[2].strip()
    return waived


tolerance = float(sys.argv[1])
waived = read_waived(sys.argv[2])
failures = 0
worst = 0.0
compared = 0
for flat_path, view_path in zip(sys.argv[3::2], sys.argv[4::2]):
    flat, view = read(flat_path), read(view_path)
    if set(flat) != set(view):
        print(f"FAIL {view_path}: ports differ from {flat_path}: {sorted(set(flat) ^ set(view))[:5]}")
        failures += 1
        continue
    for port in sorted(flat):
        for check, a, b in zip(("setup", "hold"), flat[port], view[port]):
            if (a == "none") != (b == "none"):
                print(f"FAIL {view_path}: {port} {check}: flat {a}, view {b}")
                failures += 1
                continue
            if a == "none":
                continue
            compared += 1
            gap = float(b) - float(a)
            if (port, check) in waived:
                print(f"waived {view_path}: {port} {check}: flat {a} ns, view {b} ns, gap {gap:+.4f} ns "
                      f"({waived[(port, check)]})")
                continue
            worst = max(worst, abs(gap))
            if abs(gap) > tolerance:
                print(f"FAIL {view_path}: {port} {check}: flat {a} ns, view {b} ns, gap {gap:+.4f} ns")
                failures += 1

print(f"views: {compared} port slacks compared, largest gap outside the waived ones {worst:.4f} ns, "
      f"tolerance {tolerance} ns, {len(waived)} waived, {failures} failures")
sys.exit(1 if failures or not compared else 0)
