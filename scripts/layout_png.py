"""Render a placed or routed DEF to a small PNG with KLayout.

Run as: klayout -zz -r scripts/layout_png.py -rd def=FILE -rd png=FILE -rd lefs=A.lef,B.lef
"""
import pya

def_path = globals()["def"]

# read the DEF with its LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [path for path in lefs.split(",") if path]
options.lefdef_config.produce_cell_outlines = True

# draw every layer and save the picture
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png, 800, 800)
print(f"layout_png: wrote {png} from {def_path}")
