import re
import sys

import pya

# KLayout passes tech_file, lef_files, def_file, cell_gds, top, allow_empty and out_file
# with -rd.

# DEF AND ABSTRACTS
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# Every cell but the top and the vias is emptied, and reading the libraries' GDS fills it
# again under the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# CHECKS
# The fake macros ship no layout, so they stay empty boxes; any other empty cell is a fault.
allowed = re.compile(allow_empty)
faults = 0
for cell in result.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        faults += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)

result.write(out_file)
print(f"gds: wrote {out_file} with {result.cells()} cells")
