"""Pictures of a final GDS: the whole die, or a zoom onto the worst setup path with the fill."""

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

environment = os.environ
gds = environment["GDS"]
output = environment["OUT"]
width = int(environment["WIDTH"])
zoom = "PATHS" in environment


def fail(message):
    sys.exit(f"image: {message}")


# Layers: name, layer, colour (datatype 0 drawn, 22 fill)
METALS = [
    ("Metal1", 8, 0x2060ff),
    ("Metal2", 10, 0xff3030),
    ("Metal3", 30, 0x20c040),
    ("Metal4", 50, 0xffa000),
    ("Metal5", 67, 0xc040ff),
    ("TopMetal1", 126, 0xa0a0a0),
]
ZOOM_METALS = ("Metal2", "Metal3", "Metal4")
ACTIV_FILL = (1, 22)
ACTIV_COLOUR = 0x606060
ACTIV_LEAST = 10.0
OUTLINE = (189, 4)
PATH_LAYER = (1000, 0)
PATH_COLOUR = 0xffffff
PATH_WIDTH = 0.8
MARK = 4.0

# Dither patterns of KLayout's standard list
SOLID, HOLLOW, HATCHED = 0, 1, 5

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
die = top.dbbox()

# The whole die shows the top cell's own shapes (wires, straps, pins), the zoom the cells' too.
view.min_hier_levels = 0
view.max_hier_levels = 2 if zoom else 1


# Layers later in the list are drawn over earlier ones.
def add_layer(layer, datatype, colour, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
if zoom:
    add_layer(*ACTIV_FILL, ACTIV_COLOUR, SOLID)
for name, layer, colour in METALS:
    if zoom and name not in ZOOM_METALS:
        continue
    add_layer(layer, 0, colour, SOLID)
    if zoom:
        add_layer(layer, 22, colour, HATCHED)
add_layer(*OUTLINE, 0x505050 if zoom else 0xffffff, HOLLOW)

if not zoom:
    box = die
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(output, width, height, 0, 1, 0, box, False)
    print(f"image: {output}, {width} x {height} pixels of {box}")
    sys.exit(0)

# Worst path that ends in a setup check
text = open(environment["PATHS"]).read()
worst = None
for block in re.split(r"\n(?=Startpoint: )", text):
    if "library setup time" not in block:
        continue
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
    start = re.match(r"Startpoint: (\S+)", block)
    if slack is None or start is None or "data arrival time" not in block:
        fail(f"a setup path in {environment['PATHS']} has no start, arrival or slack line")
    # The data path runs from the startpoint's own line to the arrival; the clock's lines before it are left out.
    arrival = block[:block.index("data arrival time")]
    launch = arrival.find(f" {start.group(1)}/")
    cells = re.findall(r"\s[v^]\s+(\S+)/[A-Z0-9_]+\s+\(", arrival[launch - 2:] if launch >= 0 else arrival)
    if worst is None or float(slack.group(1)) < worst[0]:
        worst = (float(slack.group(1)), cells)
if worst is None or not worst[1]:
    fail(f"no setup path in {environment['PATHS']}")
slack, cells = worst
names = []
for cell in cells:
    if cell not in names:
        names.append(cell)

# Places from the DEF, with escaped names as the DEF writes them
places = {}
wanted = {}
for name in names:
    for escaped in (name, re.sub(r"([\[\]])", r"\\\1", name), re.sub(r"([\[\]$])", r"\\\1", name)):
        wanted[escaped] = name
units = 1000.0
with open(environment["DEF"]) as definition:
    for line in definition:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found and found.group(1) in wanted:
            places[wanted[found.group(1)]] = (int(found.group(2)) / units, int(found.group(3)) / units)
        if line.startswith("END COMPONENTS"):
            break
missing = [name for name in names if name not in places]
if missing:
    fail(f"no place in the DEF for {', '.join(missing[:5])}")
points = [db.DPoint(*places[name]) for name in names]

# Path and marks on a layer of their own in the drawn cell
existing = layout.find_layer(*PATH_LAYER)
if existing is not None and not top.bbox_per_layer(existing).empty():
    fail(f"the GDS has shapes on {PATH_LAYER[0]}/{PATH_LAYER[1]}, the path's layer")
path_shapes = db.Region()
path_shapes.insert(db.DPath(points, PATH_WIDTH).to_itype(layout.dbu).polygon())
half = MARK / 2
for point in points:
    path_shapes.insert(db.DBox(point.x - half, point.y - half, point.x + half, point.y + half).to_itype(layout.dbu))
top.shapes(layout.layer(*PATH_LAYER)).insert(path_shapes)
add_layer(*PATH_LAYER, PATH_COLOUR, SOLID)

# Window
# The Activ fill lies only in the die's margin and the SRAM halos, never in the rows, so a window
# that holds most of the path's cells seldom shows any. Of the windows on a 5 um grid inside the
# die, we take the one that holds most of the cells among those with 10 um2 of Activ fill or more,
# and of equals the one with the most fill. Where no window near the path has that much, the one
# with most cells is taken, and the check of the saved picture refuses it. WINDOW (x1 y1 x2 y2 in
# um) sets the window by hand.
activ = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL)))
if "WINDOW" in environment:
    box = db.DBox(*[float(value) for value in environment["WINDOW"].split()])
else:
    span = float(environment.get("SPAN", "160"))
    rise = span * 0.75
    xs = [point.x for point in points]
    ys = [point.y for point in points]
    reach = db.DBox(min(xs) - span, min(ys) - rise, max(xs) + span, max(ys) + rise)
    nearby = activ & db.Region(reach.to_itype(layout.dbu))
    nearby = [polygon.to_dtype(layout.dbu).bbox() for polygon in nearby.each()]

    def axis(low, high, lowest, highest):
        first, last = max(lowest, low), min(highest, high)
        return [first + 5.0 * step for step in range(int((last - first) / 5.0) + 1)] if last >= first else [lowest]

    candidates = []
    for left in axis(min(xs) - span, max(xs), die.left, die.right - span):
        for bottom in axis(min(ys) - rise, max(ys), die.bottom, die.top - rise):
            window = db.DBox(left, bottom, left + span, bottom + rise)
            held = sum(window.contains(point) for point in points)
            fill = sum((shape & window).area() for shape in nearby if shape.overlaps(window))
            candidates.append((fill >= ACTIV_LEAST, held, fill, -left, -bottom, window))
    box = max(candidates)[-1]

held = sum(box.contains(point) for point in points)
activ_area = (activ & db.Region(box.to_itype(layout.dbu))).area() * layout.dbu ** 2
spine = db.Edges([db.DEdge(first, second).to_itype(layout.dbu) for first, second in zip(points, points[1:])])
length = (spine & db.Region(box.to_itype(layout.dbu))).length() * layout.dbu
print(f"image: worst setup path, slack {slack:.3f} ns, {len(names)} cells, {held} of them in the window {box}")
print(f"image: {length:.0f} um of the path's line and {activ_area:.0f} um2 of Activ fill in the window")

height = int(round(width * box.height() / box.width()))
view.save_image_with_options(output, width, height, 0, 1, 0, box, False)
print(f"image: {output}, {width} x {height} pixels of {box}")

# The picture as saved
# At least half of the path's line in the window must show, and never less than the quarter of one
# cell's square that a window with the cell in its corner shows. The Activ fill lies under the metal,
# so a tenth of its area must show, and never less than one square micron.
scale = width / box.width()
picture = lay.PixelBuffer.read_png(output)
colours = collections.Counter(picture.pixel(x, y) & 0xffffff
                              for y in range(picture.height()) for x in range(picture.width()))
line = length * scale * max(1.0, PATH_WIDTH * scale)
path_least = int(max(line / 2, (MARK * scale) ** 2 / 4))
activ_least = int(max(activ_area * scale ** 2 / 10, scale ** 2))
print(f"image: {colours[PATH_COLOUR]} pixels of the path (at least {path_least}), "
      f"{colours[ACTIV_COLOUR]} of the Activ fill (at least {activ_least})")
if colours[PATH_COLOUR] < path_least:
    fail(f"{output} shows {colours[PATH_COLOUR]} pixels of the path where {path_least} must show")
if colours[ACTIV_COLOUR] < activ_least:
    fail(f"{output} shows {colours[ACTIV_COLOUR]} pixels of the Activ fill where {activ_least} must show")
