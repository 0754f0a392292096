import sys

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split(",")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF. Those abstracts are cleared
# and filled again from the GDS, keeping the via cells that the DEF made.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)

# Copy the design's own tree, which leaves out the unused library cells.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"cell {name} has no layout")
for name in orphans:
    print(f"cell {name} is not placed in {design}")
if empty or orphans:
    sys.exit(1)

# The output name ends in .tmp until the stream is complete, so the format is
# given rather than taken from the name.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
result.write(out_file, save)
print(f"wrote {out_file} with {result.cells()} cells")
