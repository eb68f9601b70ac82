# GDS of the routed block with the cells' layouts merged in, run by KLayout

import fnmatch
import sys

import pya

# Layer map and reader settings of the platform
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Cells come from their GDS, so the DEF reader leaves them empty
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Each GDS cell overwrites the empty cell of the same name. Cells that the
# block does not use are dropped afterwards.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds_file in gds_files.split():
    layout.read(gds_file, gds_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Cells without a layout
# The SRAM macros have none in the kit and stay as their outline. Any other
# empty cell means a missing GDS, and stops the merge.
allowed = empty_cells.split()
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print("wrote %s with %d cells" % (out_file, len(top.called_cells()) + 1))
