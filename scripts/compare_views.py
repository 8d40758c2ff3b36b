#!/usr/bin/env python3
"""Compare the port slacks of a block's timing views with those of its flat layout."""
import argparse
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


parser = argparse.ArgumentParser()
parser.add_argument("--label", default="views")
parser.add_argument("--waived")
parser.add_argument("tolerance", type=float)
parser.add_argument("tables", nargs="+", metavar="REFERENCE CANDIDATE")
args = parser.parse_args()
if len(args.tables) % 2:
    sys.exit("compare_views: tables go in pairs, the reference first")

tolerance = args.tolerance
waived = read_waived(args.waived) if args.waived else {}
failures = 0
worst = 0.0
compared = 0
for flat_path, view_path in zip(args.tables[0::2], args.tables[1::2]):
    flat, view = read(flat_path), read(view_path)
    if set(flat) != set(view):
        print(f"FAIL {view_path}: ports differ from {flat_path}: {sorted(set(flat) ^ set(view))[:5]}")
        failures += 1
        continue
    pair_worst = 0.0
    pair_compared = 0
    for port in sorted(flat):
        for check, a, b in zip(("setup", "hold"), flat[port], view[port]):
            if (a == "none") != (b == "none"):
                print(f"FAIL {view_path}: {port} {check}: {flat_path} {a}, {b}")
                failures += 1
                continue
            if a == "none":
                continue
            compared += 1
            pair_compared += 1
            gap = float(b) - float(a)
            if (port, check) in waived:
                print(f"waived {view_path}: {port} {check}: flat {a} ns, view {b} ns, gap {gap:+.4f} ns "
                      f"({waived[(port, check)]})")
                continue
            pair_worst = max(pair_worst, abs(gap))
            if abs(gap) > tolerance:
                print(f"FAIL {view_path}: {port} {check}: {a} ns, against {b} ns, gap {gap:+.4f} ns")
                failures += 1
    worst = max(worst, pair_worst)
    print(f"{args.label}: {view_path}: {pair_compared} port slacks, largest gap {pair_worst:.4f} ns")

print(f"{args.label}: {compared} port slacks compared, largest gap outside the waived ones {worst:.4f} ns, "
      f"tolerance {tolerance} ns, {len(waived)} waived, {failures} failures")
sys.exit(1 if failures or not compared else 0)
