#!/usr/bin/env python3
"""Antenna ratios of a GDS by a stricter form of the kit's antenna deck.

The kit's deck takes a gate as protected wherever its net reaches a diffusion of over
0.16 um2, even one that only a higher metal joins. The form written here at run time counts
such a diffusion only at the metal levels that already join it, so a gate that a higher metal
protects is judged on the metal below that level. The sign-off's antenna check reads the
router's LEF values, not the drawn layout, so this stands beside it.

    check_antenna.py --gds FINAL.gds --top TOP --work DIR [--threads N]
    check_antenna.py --make-sample OUT.gds --work DIR

The second form draws an inverter whose input has 100 um2 of Metal1 and no diode (a ratio of
about 410 against the limit of 200), and checks it: the check must fail there.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (text in the kit's deck, its replacement, times it must stand there)
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METAL1 = (8, 0)
TIME_LIMIT_S = 3600


def write_deck(path):
    folder = os.path.join(os.environ["PDK_ROOT"], DECK_FOLDER)
    with open(os.path.join(folder, "antenna.drc")) as source:
        text = source.read()
    for old, new, times in EDITS:
        found = text.count(old)
        if found != times:
            sys.exit(f"FAIL  the kit's antenna deck holds '{old}' {found} times, not {times}: the strict form can't be written")
        text = text.replace(old, new)
    lines = []
    replaced = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir ="):
            line = f"script_dir = '{folder}'"
            replaced += 1
        lines.append(line)
    if replaced != 1:
        sys.exit(f"FAIL  the kit's antenna deck sets script_dir {replaced} times, not once")
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def make_sample(path, top_name):
    cells = db.Layout()
    cells.read(os.environ["CELL_GDS"])
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell(top_name)
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(cells.cell("sg13g2_inv_1"))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    metal1 = layout.layer(*METAL1)
    # Into pin A (0.31 to 0.625, 1.52 to 1.85), then 1 um wide for 100 um to the west of the cell
    top.shapes(metal1).insert(db.DBox(-0.2, 1.55, 0.5, 1.82))
    top.shapes(metal1).insert(db.DBox(-100.2, 1.2, -0.2, 2.2))
    layout.write(path)
    print(f"check_antenna: wrote {path}, an inverter with 100 um2 of Metal1 on its input")


def violations(report):
    root = ElementTree.parse(report).getroot()
    names = [category.findtext("name", "") for category in root.iter("category")]
    if not any(name.startswith("Ant.") for name in names):
        sys.exit(f"FAIL  {report} lists no antenna rule: the deck did not run as expected")
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def check(gds, top_name, work, threads):
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top_name}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]
    print(f"check_antenna: {gds}, top cell {top_name}")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL  the deck ran past {TIME_LIMIT_S} s (log: {log})")
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"FAIL  the deck stopped with exit code {result.returncode} (log: {log})")
    counts = violations(report)
    if counts:
        for category, count in sorted(counts.items()):
            print(f"FAIL  {category}: {count} violations (report: {report})")
        sys.exit(1)
    print("pass  no antenna violation by the strict deck")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--make-sample", metavar="OUT")
    args = parser.parse_args()
    if args.make_sample:
        os.makedirs(os.path.dirname(os.path.abspath(args.make_sample)), exist_ok=True)
        make_sample(args.make_sample, "antenna_sample")
        check(args.make_sample, "antenna_sample", args.work, args.threads)
    elif args.gds and args.top:
        check(args.gds, args.top, args.work, args.threads)
    else:
        parser.error("give --gds and --top, or --make-sample")


if __name__ == "__main__":
    main()
