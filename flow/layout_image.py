"""Pictures of a final GDS: the whole die, and a zoom onto the worst setup path with the fill.

Environment:
  GDS     the layout, as flow/stream_gds.py wrote it
  DEF     the database's DEF, for the places of the path's cells
  OUT     the picture (PNG)
  WIDTH   width in pixels
  PATHS   for a zoom: a setup report of the sign-off (timing/func/<slow corner>/setup.rpt)
  SPAN    for a zoom: width of the window in um (default 160)

The whole die shows the drawn metal of Metal1 to TopMetal1 over the macros' outlines, without fill,
so that the routing can be seen. The zoom is a window of SPAN um in the channel between the two
macro columns, centred on the worst setup path's cell there whose window holds most of the path; it shows the drawn metal of Metal2 to Metal4
solid and their fill hatched, the Activ fill in grey, and the worst setup path as a white line
through its cells (white squares at their origins), in the order of the path.
"""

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

# Layers: name, layer, datatype, colour
METALS = [
    ("Metal1", 8, "#2060ff"),
    ("Metal2", 10, "#ff3030"),
    ("Metal3", 30, "#20c040"),
    ("Metal4", 50, "#ffa000"),
    ("Metal5", 67, "#c040ff"),
    ("TopMetal1", 126, "#a0a0a0"),
]
OUTLINE = (189, 4)
PATH_LAYER = (1000, 0)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
# The whole die shows the top cell's own shapes (wires, straps, pins); the zoom the cells' too.
view.min_hier_levels = 0
view.max_hier_levels = 2 if zoom else 1


def add_layer(layer, datatype, colour, dither, transparent=False, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.transparent = transparent
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
if zoom:
    add_layer(1, 22, "#606060", 1)
for name, layer, colour in METALS:
    if zoom and name not in ("Metal2", "Metal3", "Metal4"):
        continue
    add_layer(layer, 0, colour, 0)
    if zoom:
        add_layer(layer, 22, colour, 5)
add_layer(*OUTLINE, "#505050" if zoom else "#ffffff", 1)

top = layout.top_cell()
die = top.dbbox()
if not zoom:
    box = die
else:
    # The worst path that ends in a setup check
    text = open(environment["PATHS"]).read()
    worst = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        if "library setup time" not in block:
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
        start = re.match(r"Startpoint: (\S+)", block)
        if slack is None or start is None or "data arrival time" not in block:
            sys.exit(f"image: a setup path in {environment['PATHS']} has no start, arrival or slack line")
        # The data path runs from the startpoint's own line to the arrival; the clock's lines before it are left out.
        arrival = block[:block.index("data arrival time")]
        launch = arrival.find(f" {start.group(1)}/")
        cells = re.findall(r"\s[v^]\s+(\S+)/[A-Z0-9_]+\s+\(", arrival[launch - 2:] if launch >= 0 else arrival)
        if worst is None or float(slack.group(1)) < worst[0]:
            worst = (float(slack.group(1)), cells)
    if worst is None or not worst[1]:
        sys.exit(f"image: no setup path in {environment['PATHS']}")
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
        sys.exit(f"image: no place in the DEF for {', '.join(missing[:5])}")
    points = [db.DPoint(*places[name]) for name in names]
    path_layer = layout.layer(*PATH_LAYER)
    top.shapes(path_layer).insert(db.DPath(points, 0.8))
    for point in points:
        top.shapes(path_layer).insert(db.DBox(point.x - 2, point.y - 2, point.x + 2, point.y + 2))
    add_layer(*PATH_LAYER, "#ffffff", 0, False)
    # The channel: between the inner edges of the macros left and right of the die's middle
    middle = die.center().x
    macros = [instance.dbbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_")]
    left = max(macro.right for macro in macros if macro.center().x < middle)
    right = min(macro.left for macro in macros if macro.center().x > middle)
    inside = [point for point in points if left < point.x < right] or points
    span = float(environment.get("SPAN", "160"))
    # Of the windows centred on the path's cells in the channel, the one that holds most of them
    def window(point):
        x = min(max(point.x, left + span / 2), right - span / 2)
        return db.DBox(x - span / 2, point.y - span * 0.375, x + span / 2, point.y + span * 0.375)
    best = max(inside, key=lambda point: sum(window(point).contains(other) for other in points))
    centre_x, centre_y = window(best).center().x, window(best).center().y
    box = db.DBox(centre_x - span / 2, centre_y - span * 0.375, centre_x + span / 2, centre_y + span * 0.375)
    print(f"image: channel from x {left:.1f} to {right:.1f} um, {len(inside)} of the path's cells in it")
    print(f"image: worst setup path, slack {slack:.3f} ns, {len(names)} cells, window {box}")

height = int(round(width * box.height() / box.width()))
view.save_image_with_options(output, width, height, 0, 1, 0, box, False)
print(f"image: {output}, {width} x {height} pixels of {box}")
