# fhr_port ECO picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = sys.argv[1]
image = sys.argv[2]
pattern = re.compile(sys.argv[3] if len(sys.argv) > 3 else r"rate_keep_\d+$")
window_um = 24.0

# Read the routed DEF with the cell outlines of the LEF
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.produce_cell_outlines = True
lefdef.produce_special_routing = False
lefdef.produce_routing = False
options.lefdef_config = lefdef

# Find the new cells and their sizes
sizes = {}
for path in lef_files[1:]:
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO (\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
boxes = []
for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?PLACED \( (-?\d+) (-?\d+) \)", components):
    if pattern.search(name):
        width, height = sizes[master]
        boxes.append(db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
if not boxes:
    sys.exit(f"eco picture: no cell of {def_file} matches {pattern.pattern}")
print(f"eco picture: {len(boxes)} new cells in {def_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Mark the new cells on a layer of their own, drawn last
marks = layout.layer(db.LayerInfo(1000, 0, "eco"))
for box in boxes:
    top.shapes(marks).insert(box)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xE00000
        layer.frame_color = 0xE00000
        layer.dither_pattern = 0
        layer.width = 2

# Zoom on the cells
centre_x = sum(box.center().x for box in boxes) / len(boxes)
centre_y = sum(box.center().y for box in boxes) / len(boxes)
half = window_um / 2
view.zoom_box(db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
view.save_image(image, 800, 800)
print(f"eco picture: wrote {image}, {window_um:.0f} um around ({centre_x:.2f}, {centre_y:.2f}) um")
