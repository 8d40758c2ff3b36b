"""Streams the final DEF to GDS with KLayout and merges the cells' and SRAMs' own layouts."""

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

# Cell layouts in place of the LEF abstracts
# Each library is read on its own and only the masters in use are copied, because the SRAM files
# share names of inner cells that must not be merged into one another.
masters = set()
for lef in [environment["CELL_LEF"]] + environment["MACRO_LEFS"].split():
    with open(lef) as file:
        masters.update(line.split()[1] for line in file if line.startswith("MACRO "))
library_cells = {layout.cell(index).name for index in top.each_child_cell()} & masters
for name in library_cells:
    layout.cell(name).clear()
for gds in environment["CELL_GDS"].split() + environment["MACRO_GDS"].split():
    library = db.Layout()
    library.read(gds)
    for name in library_cells:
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

layout.write(output)
print(f"stream: {output}, {len(library_cells)} cell masters, dbu {layout.dbu}")
