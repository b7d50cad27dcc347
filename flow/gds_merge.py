# ============================================================================
# gds_merge.py : stream a routed DEF with the cells' layouts
# ============================================================================

import os
import sys

import klayout.db as db

technology = os.environ["LYT"]
def_file = os.environ["DEF"]
lef_files = os.environ["LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
may_be_empty = os.environ.get("EMPTY_CELLS", "").split()
output = os.environ["GDS"]

# Technology and layer map
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

# Cells come from their own layouts, so the DEF reader leaves them empty
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in cell_gds:
    layout.read(path)

# Every cell that the design places must now have a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in may_be_empty:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds merge: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:10])}")

# The partition's own top cell and other loose tops are not written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(output)
print(f"gds merge: {output} with {layout.cells()} cells, top {top.name}")
