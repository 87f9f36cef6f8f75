import os
import re
import sys

import pya

# INPUTS
# Given by klayout -rd: def_file, gds_file, lyt_file, lef_files and cell_gds_files (space-separated), black_boxes
# (a regular expression of the cells that have no layout).
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
black_boxes = re.compile(globals()["black_boxes"])

technology = pya.Technology()
technology.load(globals()["lyt_file"])
options = technology.load_layout_options
config = options.lefdef_config

# The LEF files are named in full, since the technology file lists its own relative to the DEF's folder and a
# DEF read from elsewhere would lose its vias.
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False

# Cells come in empty from the DEF and take their layout from the kit's GDS files, whose cells replace them by name.
config.macro_resolution_mode = 2

# READ
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name
used = {layout.cell(index).name for index in top.called_cells()}
for path in cell_gds_files:
    layout.read(path)

# UNUSED CELLS
top = layout.cell(design)
keep = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

# EMPTY CELLS
# Only the register files may stay empty: they have no layout in the kit and are checked as black boxes.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not black_boxes.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"Error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)
missing = sorted(name for name in used if layout.cell(name) is None)
if missing:
    print(f"Error: cells of the DEF missing after the merge: {' '.join(missing[:20])}")
    sys.exit(1)

# WRITE
layout.write(gds_file)
boxes = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
print(f"gds: {design}, {len(list(top.called_cells()))} cells, black boxes {' '.join(boxes)}, written to {gds_file}")
