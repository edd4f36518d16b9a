# GDS merge

import os
import sys
import pya

# Arguments come from klayout -rd NAME=VALUE
tech_file = globals()["tech"]
def_file = globals()["def_file"]
out_file = globals()["out"]
# The reader looks for relative LEF paths beside the DEF, so every path is made absolute
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = globals()["gds_files"].split()
top_name = globals()["top"]

# Read the DEF with empty cells in place of the LEF macros
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")
print(f"gds: read {def_file}")

# Put the cells' own layouts in place of their LEF views
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, gds_options)
    print(f"gds: merged {path}")

# Check that every cell has a layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    sys.exit("gds: cells without a layout: " + " ".join(sorted(missing)[:20]))

# Copy the block's pin shapes from datatype 16 to 20
# The DEF's pins come out on the pin datatype alone, and the drawing layer must hold the metal too.
for metal in range(68, 73):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    count = 0
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        count += 1
    print(f"gds: copied {count} pin shapes on layer {metal}")

# Write only the design's top cell and what it calls
writer = pya.SaveLayoutOptions()
writer.select_cell(top.cell_index())
layout.write(out_file, writer)
print(f"gds: wrote {out_file}")
