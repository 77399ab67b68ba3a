# fhr_port placement picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
results = os.environ["RESULTS_DIR"]
def_file = os.path.join(results, sys.argv[1] if len(sys.argv) > 1 else "3_3_placed.def")
image = os.path.splitext(def_file)[0] + ".png"

# Read the placed DEF with the cell outlines of the LEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.produce_pins = True
lefdef.produce_special_routing = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(image, 1600, 1200)
print(f"picture: wrote {image}")
