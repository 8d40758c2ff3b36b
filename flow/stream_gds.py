"""Streams the final DEF to GDS with KLayout, merges the cells' and SRAMs' own layouts and adds Activ fill.

The metal fill comes from the DEF's fill section (flow/fill.tcl). Activ fill is drawn here, since the
technology LEF has no Activ layer: squares on Activ's fill datatype wherever the die holds no cell or
SRAM, each at least ACTIV_FILL_SPACE from every cell's and SRAM's drawn extent and ACTIV_FILL_OUTLINE
inside the outline. GatPoly gets no fill: the cells alone give it over twice the kit's minimum
density. The GDS is written without timestamps and in a fixed order, so that a rebuild of the same
database gives the same bytes.
"""

import os
import sys

import klayout.db as db

environment = os.environ
definition = environment["DEF"]
output = environment["OUT"]
top_name = environment["TOP"]

# LEF and layer map as the kit's technology file gives them, with absolute paths
technology = db.Technology()
technology.load(environment["LAYER_MAP"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [environment["TECH_LEF"], environment["CELL_LEF"]] + environment["MACRO_LEFS"].split()
lefdef.map_file = os.path.join(os.path.dirname(environment["LAYER_MAP"]), lefdef.map_file)
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {definition}")

# Metal fill in the design's top cell
# The DEF reader puts the fill section into a cell of its own under the top.
fill_cell = layout.cell(f"{top_name}_DEF_FILL")
metal_fill = 0
if fill_cell is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    metal_fill = sum(top.shapes(index).size() for index in layout.layer_indexes()
                     if layout.get_info(index).datatype == 22)
    fill_cell.delete()

# Cell layouts in place of the LEF abstracts
# Each library is read on its own and only the masters in use are copied, because the SRAM files
# share names of inner cells that must not be merged into one another.
masters = set()
for lef in [environment["CELL_LEF"]] + environment["MACRO_LEFS"].split():
    with open(lef) as file:
        masters.update(line.split()[1] for line in file if line.startswith("MACRO "))
library_cells = {layout.cell(index).name for index in top.each_child_cell()} & masters
for name in sorted(library_cells):
    layout.cell(name).clear()
for gds in environment["CELL_GDS"].split() + environment["MACRO_GDS"].split():
    library = db.Layout()
    library.read(gds)
    for name in sorted(library_cells):
        source = library.cell(name)
        if source is not None and layout.cell(name).is_empty():
            layout.cell(name).copy_tree(source)

missing = [name for name in sorted(library_cells) if layout.cell(name).is_empty()]
if missing:
    sys.exit(f"stream: no layout for {', '.join(missing)}")

# Only the design's own tree is written.
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# Activ fill
# Each pass fills what the one before left with smaller squares; a square's footprint is its size
# plus ACTIV_FILL_GAP, so squares stand that far apart and half of it inside the free area. The
# squares are placed in a scratch layout and copied into the top cell as plain boxes.
ACTIV = (1, 22)
ACTIV_FILL_SPACE = 1.1      # um from each cell's and SRAM's extent: the kit's widest Activ fill
                            # spacing (to GatPoly and Cont; 1.0 to NWell, 0.42 to Activ)
ACTIV_FILL_OUTLINE = 0.5    # um inside the outline
ACTIV_FILL_GAP = 0.6        # um between squares, over the kit's 0.42
ACTIV_FILL_SIZES = [5.0, 4.0, 3.0, 2.0, 1.4, 1.0]   # um, within the kit's fill widths of 1 to 5


def microns(value):
    return int(round(value / layout.dbu))


outline_layer = layout.find_layer(189, 4)
outline = db.Region(top.shapes(outline_layer)) if outline_layer is not None else db.Region()
if outline.count() != 1:
    sys.exit(f"stream: {definition} gives {outline.count()} outline shapes, not one")
occupied = db.Region()
for instance in top.each_inst():
    occupied.insert(instance.bbox())
free = outline.sized(-microns(ACTIV_FILL_OUTLINE)) - occupied.merged().sized(microns(ACTIV_FILL_SPACE))
scratch = db.Layout()
scratch.dbu = layout.dbu
scratch_top = scratch.create_cell("FILL")
scratch_layer = scratch.layer(*ACTIV)
half = microns(ACTIV_FILL_GAP) // 2
for size in ACTIV_FILL_SIZES:
    square = scratch.create_cell(f"SQUARE_{int(size * 1000)}")
    square.shapes(scratch_layer).insert(db.Box(0, 0, microns(size), microns(size)))
    footprint = db.Box(-half, -half, microns(size) + half, microns(size) + half)
    left = db.Region()
    scratch_top.fill_region(free, square.cell_index(), footprint, None, left, db.Vector(0, 0), None, db.Box())
    free = left
activ_fill = db.Region(scratch_top.begin_shapes_rec(scratch_layer))
if activ_fill.is_empty():
    sys.exit("stream: no Activ fill")
if (activ_fill - outline).count() or not activ_fill.merged().count() == activ_fill.count():
    sys.exit("stream: Activ fill squares outside the outline or touching each other")
activ_layer = layout.layer(*ACTIV)
if top.shapes(activ_layer).size():
    sys.exit("stream: the top cell already holds Activ fill")
top.shapes(activ_layer).insert(activ_fill)

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
area = activ_fill.area() * layout.dbu ** 2
print(f"stream: metal fill {metal_fill} shapes, Activ fill {activ_fill.count()} squares of {area:.0f} um2")
print(f"stream: {output}, {len(library_cells)} cell masters, dbu {layout.dbu}")
