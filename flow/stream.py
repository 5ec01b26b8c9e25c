import os
import re
import sys

import pya

lef_files = lef_files.split()  # noqa: F821
cell_gds = cell_gds.split()  # noqa: F821
black_boxes = re.compile(black_boxes)  # noqa: F821

# DEF WITH THE KIT'S LAYER MAP
# The LEF paths are given absolute, since the technology's own are relative
# to the DEF's folder, and a GDS streamed elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821

# CELLS FROM THE KIT'S GDS
# The LEF abstracts are emptied and the kit's layouts read into them. Vias
# that the DEF instantiates stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# CHECKS
# Only the SRAM and register-file stand-ins may stay empty. They have no
# layout in the kit and are black boxes to sign-off.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if black_boxes.match(cell.name):
            print(f"Black box {cell.name}")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

output.write(gds_file)  # noqa: F821
print(f"Wrote {gds_file} with {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
