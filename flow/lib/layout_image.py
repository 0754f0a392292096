import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
markers_path = sys.argv[3] if len(sys.argv) > 3 else None

# Density shades from light to dark, then macros, blockages, pins and outlines.
styles = [
    ("bin0", 0xd8e8ff), ("bin1", 0x9ec5ff), ("bin2", 0x5a96f0), ("bin3", 0x1f5fc0), ("bin4", 0x0b2f70),
    ("macro", 0x808080), ("blockage", 0x20a020), ("pin", 0xe00000), ("overflow", 0xff8000),
    ("core", 0x000000), ("die", 0x000000),
]
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("floorplan")
layers = {name: layout.layer(index + 1, 0, name) for index, (name, _) in enumerate(styles)}

for line in open(boxes_path):
    kind, x0, y0, x1, y1, value = line.split()
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind == "bin":
        kind = "bin%d" % min(4, int(float(value) / 0.2))
    top.shapes(layers[kind]).insert(box)

# Global-route overflow markers, from the router's congestion report.
if markers_path:
    number = r"(-?[\d.]+)"
    pattern = re.compile(r"bbox = \(\s*%s,\s*%s\s*\) - \(\s*%s,\s*%s\s*\)" % (number, number, number, number))
    for line in open(markers_path):
        found = pattern.search(line)
        if found:
            top.shapes(layers["overflow"]).insert(db.DBox(*map(float, found.groups())))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
solid = {"bin0", "bin1", "bin2", "bin3", "bin4", "macro", "pin", "overflow"}
while not iterator.at_end():
    layer = iterator.current()
    name = layout.get_info(layer.layer_index()).name
    color = dict(styles)[name]
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 0 if name in solid else (5 if name == "blockage" else 1)
    iterator.next()
view.zoom_fit()
view.save_image(png_path, 1600, 840)
