import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

layout_file, image_file = sys.argv[1:3]
width, height = (int(value) for value in sys.argv[3:5]) if len(sys.argv) > 4 else (1500, 1000)
config = tkinter.Tcl()
config.eval("source flow/config.tcl")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = list(config.splitlist(config.eval("set lefs")))
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(config.eval("set platform_dir") + "/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, width, height)
