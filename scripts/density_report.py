"""Density of each layer of a GDS: over the whole layout and in its least and most dense window.

Usage: density_report.py GDS

A figure report beside the sign-off's density rules, which judge the same layers: it says how far
each layer stands from its bounds, and in which window. Layers are counted as the kit's density
rules count them (drawing and fill, Metal less its slits), over the layout's extent, with windows
of 800 um stepped by 400 um from the lower left and a last row and column flush with the upper and
right edges.
"""

import sys

import klayout.db as db

WINDOW = 800.0
STEP = 400.0
# name, (layer, datatype) added, (layer, datatype) taken away, kit's global bounds, window bounds (%)
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], (35, 55), (25, 65)),
    ("GatPoly", [(5, 0), (5, 22)], [], (15, None), None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], (35, 60), (25, 75)),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], (35, 60), (25, 75)),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], (35, 60), (25, 75)),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], (35, 60), (25, 75)),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], (35, 60), (25, 75)),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], (25, 70), None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], (25, 70), None),
]


def region(layout, top, pairs):
    result = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += db.Region(top.begin_shapes_rec(index))
    return result


def starts(low, high, size, step):
    """Window origins along one axis, the last flush with the upper edge."""
    if high - low <= size:
        return [low]
    origins = []
    origin = low
    while origin + size <= high:
        origins.append(origin)
        origin += step
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"density_report: {sys.argv[1]} has {len(tops)} top cells")
    top = tops[0]
    extent = top.bbox()
    unit = 1.0 / layout.dbu
    size, step = int(round(WINDOW * unit)), int(round(STEP * unit))
    windows = [db.Box(x, y, x + size, y + size) & extent
               for x in starts(extent.left, extent.right, size, step)
               for y in starts(extent.bottom, extent.top, size, step)]
    print(f"layout {top.name}, extent {extent.width() / unit:.2f} x {extent.height() / unit:.2f} um, "
          f"{len(windows)} windows of {WINDOW:.0f} um")
    print(f"{'layer':10s} {'global_pct':>10s} {'bounds':>9s} {'min_window_pct':>14s} {'max_window_pct':>14s} "
          f"{'window_bounds':>13s}  least dense window (um)")
    for name, added, taken, bounds, window_bounds in LAYERS:
        shapes = region(layout, top, added)
        if taken:
            shapes -= region(layout, top, taken)
        shapes.merge()
        density = 100.0 * shapes.area(extent) / extent.area()
        by_window = [(100.0 * shapes.area(window) / window.area(), window) for window in windows]
        least, least_window = min(by_window, key=lambda item: item[0])
        most = max(item[0] for item in by_window)
        low, high = bounds
        bound_text = f"{low}-{high}" if high else f">={low}"
        window_text = f"{window_bounds[0]}-{window_bounds[1]}" if window_bounds else "-"
        box = least_window
        print(f"{name:10s} {density:10.2f} {bound_text:>9s} {least:14.2f} {most:14.2f} {window_text:>13s}  "
              f"({box.left / unit:.0f}, {box.bottom / unit:.0f}) ({box.right / unit:.0f}, {box.top / unit:.0f})")


if __name__ == "__main__":
    main()
