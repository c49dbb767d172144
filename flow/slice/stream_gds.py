# GDS of the routed slice

import re
import sys

import pya

# Read the DEF with the platform's layer map, leaving every cell empty
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"Read {def_file}: {top.child_cells()} cells placed in {design}")
die = top.dbbox()

# Fill the cells from the kit's GDS and the partition's. The partition's GDS
# holds the kit cells too: a cell that is already filled keeps its first
# layout, so that no shape is drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, merge)
    print(f"Merged {gds}")

# Keep only what the slice places
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop if a partition lies outside the die, as a mirrored one does when its
# LEF was not found
for instance in top.each_inst():
    box = instance.dbbox()
    if instance.cell.name == "hll_partition" and not (die.contains(box.p1) and die.contains(box.p2)):
        print(f"Error: {instance.cell.name} at {box} lies outside the die {die}")
        sys.exit(1)

# Macros without a layout stay as empty cells. Any other empty cell is a
# missing view.
allowed = re.compile(empty_cells)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.bbox().empty():
        continue
    if allowed.fullmatch(cell.name):
        cell.ghost_cell = False
        print(f"Kept {cell.name} as an empty cell")
    else:
        missing.append(cell.name)
if missing:
    print(f"Error: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

layout.write(gds_file)
print(f"Wrote {gds_file}")
