import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in sys.argv[3:]]
options.lefdef_config.produce_cell_outlines = True
layout = db.Layout()
layout.read(def_path, options)

# Outlines, blockages, pins and the two top metals, so that the floorplan
# reads at a glance.
colors = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0x00a000, "met5": 0x3050ff, "met2.PIN": 0xff0000, "met3.PIN": 0xff0000}
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    layer.visible = info is not None and info.name in colors
    if layer.visible:
        layer.dither_pattern = 1
        layer.frame_color = colors[info.name]
        layer.fill_color = colors[info.name]
    iterator.next()
view.zoom_fit()
view.save_image(png_path, 1600, 840)
