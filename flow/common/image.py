# Layout picture of a level's DEF

import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

# Keep the longer side at 900 pixels, and the die's proportions
box = view.cellview(0).cell.dbbox()
scale = 900 / max(box.width(), box.height())
width = max(100, int(box.width() * scale))
height = max(100, int(box.height() * scale))
view.save_image(os.environ["IMAGE_PNG"], width, height)
print(f"image: {os.environ['IMAGE_PNG']} {width} x {height}")
