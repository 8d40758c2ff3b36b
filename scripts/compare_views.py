#!/usr/bin/env python3
"""Compare the port slacks and clock periods of a block's timing views with those of its flat layout."""
import argparse
import sys


# Columns of each kind of table, and the checks that they hold
KINDS = {
    "ports": (["port", "direction", "setup_ns", "hold_ns"], ("setup", "hold"), "port slacks"),
    "periods": (["clock", "min_period_ns"], ("minimum period",), "clock periods"),
}


def read(path):
    table = {}
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"compare_views: {error}")
    with source:
        header = source.readline().split()
        kind = next((name for name, (columns, _, _) in KINDS.items() if header == columns), None)
        if kind is None:
            sys.exit(f"compare_views: {path} has no port or period table")
        width = len(KINDS[kind][0])
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != width:
                sys.exit(f"compare_views: {path}:{number}: unparsed line: {line.strip()}")
            table[fields[0]] = fields[width - len(KINDS[kind][1]):]
    if not table:
        sys.exit(f"compare_views: {path} holds no rows")
    return kind, table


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
parser.add_argument("--period-tolerance", type=float)
parser.add_argument("tolerance", type=float)
parser.add_argument("tables", nargs="+", metavar="REFERENCE CANDIDATE")
args = parser.parse_args()
if len(args.tables) % 2:
    sys.exit("compare_views: tables go in pairs, the reference first")

waived = read_waived(args.waived) if args.waived else {}
failures = 0
worst = {}
compared = {}
for flat_path, view_path in zip(args.tables[0::2], args.tables[1::2]):
    (kind, flat), (view_kind, view) = read(flat_path), read(view_path)
    if kind != view_kind:
        sys.exit(f"compare_views: {flat_path} and {view_path} hold different tables")
    _, checks, rows = KINDS[kind]
    tolerance = args.period_tolerance if kind == "periods" and args.period_tolerance is not None else args.tolerance
    if set(flat) != set(view):
        print(f"FAIL {view_path}: rows differ from {flat_path}: {sorted(set(flat) ^ set(view))[:5]}")
        failures += 1
        continue
    pair_worst = 0.0
    pair_compared = 0
    for name in sorted(flat):
        for check, a, b in zip(checks, flat[name], view[name]):
            if (a == "none") != (b == "none"):
                print(f"FAIL {view_path}: {name} {check}: {flat_path} {a}, {b}")
                failures += 1
                continue
            if a == "none":
                continue
            compared[rows] = compared.get(rows, 0) + 1
            pair_compared += 1
            gap = float(b) - float(a)
            if (name, check) in waived:
                print(f"waived {view_path}: {name} {check}: flat {a} ns, view {b} ns, gap {gap:+.4f} ns "
                      f"({waived[(name, check)]})")
                continue
            pair_worst = max(pair_worst, abs(gap))
            if abs(gap) > tolerance:
                print(f"FAIL {view_path}: {name} {check}: {a} ns, against {b} ns, gap {gap:+.4f} ns")
                failures += 1
    worst[rows] = max(worst.get(rows, 0.0), pair_worst)
    print(f"{args.label}: {view_path}: {pair_compared} {rows}, largest gap {pair_worst:.4f} ns, tolerance {tolerance} ns")

totals = ", ".join(f"{count} {rows} with a largest gap of {worst[rows]:.4f} ns" for rows, count in compared.items())
print(f"{args.label}: {totals or 'nothing'} compared outside the waived ones, {len(waived)} waived, {failures} failures")
sys.exit(1 if failures or not compared else 0)
