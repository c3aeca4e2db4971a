import os
import sys

import klayout.db as db

# GDS MERGE
# The DEF gives the top cell, its wires and the placed instances. Every
# instance's cell is then taken from the GDS files, and a cell that none of
# them holds is an error, since it would stream out empty.
def_file, top, out_file = sys.argv[1:4]
lef_files = os.environ["LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()

options = db.LoadLayoutOptions()
options.lefdef_config.map_file = os.environ["LAYER_MAP"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)

top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files:
    layout.read(gds, gds_options)

# Only the tree under the top goes out.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
for name in empty:
    print(f"gds merge: cell {name} has no layout")
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in orphans:
    print(f"gds merge: cell {name} is not placed under {top}")
if empty or orphans:
    sys.exit(1)

merged.write(out_file)
print(f"gds merge: {out_file}, {merged.cells()} cells")
