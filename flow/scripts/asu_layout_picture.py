# ============================================================================
# asu_layout_picture.py : small PNG of a placed or routed DEF
# ============================================================================
# klayout -zz -rd layout=IN.def -rd png=OUT.png -rd lefs="A.lef B.lef" -r asu_layout_picture.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 600, 660)
