#!/usr/bin/env python3
"""TopMetal2 in the block's GDS: none may be drawn, and the kit's TM2.bR spacing holds."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING = 0

# TM2.bR: lines wider than 5 um keep 5 um from other TopMetal2 where they run side by side for over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def make_sample(path, top_name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    layer = layout.layer(TOPMETAL2, DRAWING)

    # Two 6 um straps 4 um apart over 100 um, as a chip strap drawn into the block would stand
    for left in (0.0, 10.0):
        top.shapes(layer).insert(db.DBox(left, 0.0, left + 6.0, 100.0))
    layout.write(path)
    print(f"check_topmetal2: wrote {path} with two TopMetal2 straps 4 um apart")


def check(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"check_topmetal2: {path} has no cell {top_name}")
    print(f"check_topmetal2: {path}, top cell {top.name}")
    failed = 0

    # Shapes on every datatype of the layer, in the whole hierarchy
    counts = {}
    drawing = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[info.datatype] = shapes
        if info.datatype == DRAWING:
            drawing = db.Region(top.begin_shapes_rec(index))
    if counts:
        failed += 1
        listing = ", ".join(f"{count} on {TOPMETAL2}/{datatype}" for datatype, count in sorted(counts.items()))
        print(f"FAIL  TopMetal2 belongs to the chip, and the block draws {listing}")
    else:
        print(f"pass  no TopMetal2 shape (layer {TOPMETAL2}, any datatype)")

    # TM2.bR
    if drawing.is_empty():
        print("pass  TM2.bR holds trivially, since the block has no TopMetal2 drawing")
    else:
        drawing.merge()
        half = int(round(WIDE_UM / 2 / layout.dbu))
        # Shrinking by half the width drops lines of exactly 5 um, so only wider ones are left.
        wide = drawing.sized(-half).sized(half)

        # Shielding is off because the wide lines' own edges lie on the drawing and would hide every pair.
        pairs = wide.separation_check(drawing, int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Projection,
                                      None, int(round(RUN_UM / layout.dbu)) + 1, None, False)
        if pairs.is_empty():
            print(f"pass  TM2.bR: {wide.count()} lines wider than {WIDE_UM:g} um keep {SPACE_UM:g} um")
        else:
            failed += 1
            print(f"FAIL  TM2.bR: {pairs.count()} places closer than {SPACE_UM:g} um over more than {RUN_UM:g} um")
            for pair in list(pairs.each())[:5]:
                box = pair.bbox().to_dtype(layout.dbu)
                print(f"      at ({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f}), "
                      f"{pair.distance() * layout.dbu:.2f} um apart")

    print(f"check_topmetal2: {'failed' if failed else 'passed'}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="")
    parser.add_argument("--make-sample", action="store_true", help="write a small GDS with TopMetal2 straps first")
    args = parser.parse_args()
    if args.make_sample:
        make_sample(args.gds, args.top or "scsi_engine")
    sys.exit(1 if check(args.gds, args.top) else 0)


if __name__ == "__main__":
    main()
