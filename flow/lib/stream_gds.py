import re
import sys

import pya

# LAYOUT FROM THE DEF
# tech, lefs, gds, def_file, top, allow_empty and out are given by -rd. The
# DEF is read with the platform's layer map and the LEF files given here
# by full path, because the technology file finds its own LEF relative to the
# DEF, and vias are lost without it.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# CELLS FROM THE LIBRARY GDS
# Cells keep their instances. Their LEF views are emptied and then drawn
# from the library files, vias of the DEF aside.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)
stream_top.copy_tree(top_cell)

# EMPTY CELLS
# Macros without a drawn view stay empty and count as black boxes at
# sign-off. Any other empty cell is an error.
allowed = re.compile(allow_empty) if allow_empty else None
failures = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.cell_index() != stream_top.cell_index():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"GDS {cell.name} has no drawn view and stays empty")
        else:
            print(f"GDS ERROR {cell.name} has no drawn view")
            failures += 1
for cell in stream.top_cells():
    if cell.cell_index() != stream_top.cell_index():
        print(f"GDS ERROR {cell.name} is placed nowhere")
        failures += 1

if failures:
    sys.exit(1)
stream.write(out)
print(f"GDS {out} written, {sum(1 for _ in stream.each_cell())} cells")
