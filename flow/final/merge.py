import os
import sys

import pya

def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
cell_files = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")

# CELL LAYOUTS
# A cell that comes again in a later file, such as a standard cell inside
# the tile's GDS, keeps its first layout.
cells = pya.Layout()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_files:
    cells.read(path, cell_options)

# DEF
# The LEF files are named with full paths, because KLayout would otherwise
# look for them beside the DEF and drop the vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = [cells]
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name
         and not cell.name.startswith("RM_IHPSG13_2P_BITKIT_")]
# Via cells of the same name come from the tile's GDS and from the DEF,
# and only those may take a second name.
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name and not cell.name.startswith("VIA_")]
print(f"merge: top {top.name}, {layout.cells()} cells, {len(empty)} empty, {len(renamed)} renamed")
if empty or renamed:
    print("merge: cells without a layout or with a second name: " + " ".join((empty + renamed)[:20]))
    sys.exit(1)

layout.write(gds_file)
