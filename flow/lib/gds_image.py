import sys

import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 1600, 820)
