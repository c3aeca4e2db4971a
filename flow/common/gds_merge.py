import os
import sys

import klayout.db as db

# GDS MERGE
# The DEF gives the top cell, its wires and the placed instances. Every
# instance's cell is then taken from the GDS files, and a cell that none of
# them holds is an error, since it would stream out empty.
def_file, top, out_file = sys.argv[1:4]
# KLayout looks for relative LEF paths beside the DEF.
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
gds_files = os.environ["GDS_FILES"].split()

options = db.LoadLayoutOptions()
options.lefdef_config.map_file = os.environ["LAYER_MAP"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# No net or instance names as shape properties. A wire that carries its
# net's name does not merge with the unnamed pads of its vias in a
# property-aware merge, such as the one that keeps a black box's metal at
# its edge for the top's DRC, and the pads then stand alone as slivers.
options.lefdef_config.net_property_name = None
options.lefdef_config.instance_property_name = None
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

# Cells placed by the DEF must have layout; empty cells deeper down, such as
# spacers inside the SRAM, are the kit's own.
top_cell = merged.cell(top)
placed = [merged.cell(index) for index in top_cell.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
for name in empty:
    print(f"gds merge: cell {name} has no layout")
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in orphans:
    print(f"gds merge: cell {name} is not placed under {top}")
if empty or orphans:
    sys.exit(1)

# No time stamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"gds merge: {out_file}, {merged.cells()} cells")
