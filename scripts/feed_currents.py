#!/usr/bin/env python3
"""Current through each IR feed point, from the sign-off's static IR analysis of one supply net.

The analysis feeds the net over a square of FEED_SIZE um around each point, so a point's current is
that of the segments that leave its square."""

import csv
import re
import sys


def feed_points(path, net):
    text = open(path).read()
    found = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
    if not found:
        sys.exit(f"feed_currents: no sources.{net} in {path}")
    points = re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', found.group(1))
    if not points:
        sys.exit(f"feed_currents: sources.{net} in {path} lists no point")
    return {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points}


FEED_SIZE = 6.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: feed_currents.py NET.current.csv power_sources.toml NET")
    current_file, sources_file, net = sys.argv[1:]
    points = sorted(feed_points(sources_file, net))
    half = FEED_SIZE / 2.0

    # Feed squares, found by the grid cell of their centre
    cells = {}
    for index, (layer, x, y) in enumerate(points):
        cells.setdefault((layer, round(x / FEED_SIZE), round(y / FEED_SIZE)), []).append(index)

    def square(layer, x, y):
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in cells.get((layer, round(x / FEED_SIZE) + dx, round(y / FEED_SIZE) + dy), []):
                    _, px, py = points[index]
                    if abs(x - px) <= half + 1e-6 and abs(y - py) <= half + 1e-6:
                        return index
        return None

    through = [0.0] * len(points)
    with open(current_file) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            sys.exit(f"feed_currents: {current_file} is not a current table")
        for row in rows:
            if len(row) != 7:
                sys.exit(f"feed_currents: unreadable line in {current_file}: {row}")
            first = square(row[0], float(row[1]), float(row[2]))
            second = square(row[3], float(row[4]), float(row[5]))
            if first != second:
                for index in (first, second):
                    if index is not None:
                        through[index] += abs(float(row[6]))

    fed = sum(1 for value in through if value > 0.0)
    total = sum(through)
    print(f"{net}: {len(points)} feed points, {fed} carrying current, {1e3 * total:.2f} mA in all, "
          f"{1e3 * total / len(points):.3f} mA on average, {1e3 * max(through):.3f} mA at most")


main()
