import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["IMAGE_OUT"], 700, 1140)
