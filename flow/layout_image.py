# Layout picture of a placed or routed DEF, rendered by KLayout: klayout -zz -r flow/layout_image.py -rd layout_def=... -rd image=... -rd lefs="..."
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(layout_def, options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(globals().get("width", 1600)), int(globals().get("height", 1000)))
