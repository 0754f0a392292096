import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"{gds_file}: top cells {tops}, expected {design}")
    sys.exit(1)

top = layout.top_cell()
box = top.dbbox()
if top.is_empty() or box.empty():
    print(f"{gds_file}: {design} is empty")
    sys.exit(1)
print(f"{gds_file}: top cell {design}, {layout.cells()} cells, extent {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")
