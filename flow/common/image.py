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

# Keep the height near 1200 pixels, the width in the die's proportion
box = view.cellview(0).cell.dbbox()
height = 1200
width = max(200, int(height * box.width() / box.height()))
view.save_image(os.environ["IMAGE_PNG"], width, height)
print(f"image: {os.environ['IMAGE_PNG']} {width} x {height}")
