# GDS merge of one level

import os
import re
import sys

import klayout.db as db

design = os.environ.get("GDS_DESIGN", "fhr_port")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
results = os.environ["RESULTS_DIR"]
def_file = os.path.join(results, "6_final.def")
gds_file = os.path.join(results, "6_final.gds")
extra_lefs = os.environ.get("GDS_LEFS", "").split()
extra_gds = os.environ.get("GDS_MACROS", "").split()
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")

# Take the reader settings and layer map of the platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name the LEF files by full path
# The technology file gives them relative to the DEF's folder, and a DEF read
# from anywhere else loses its vias with only a warning.
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + extra_lefs
lefdef.read_lef_with_def = False
label_datatype = lefdef.labels_datatype

# Load the cell layouts of the three threshold flavours
cell_layouts = []
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]
for path in cell_gds + extra_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    print(f"gds: read {layout.cells()} cells from {os.path.basename(path)}")

# Take every placed cell from those layouts, never from its LEF view
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# Read the routed DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")
print(f"gds: read {def_file}, {top.child_instances()} instances in {design}")

# Draw each pin shape in its metal and label it on the pin datatype
# The kit labels its cells' pins on datatype 251 over drawn metal, so a pin
# that exists only on the pin datatype is not metal to the checks or to a wire
# of the top that stops at its edge.
pin_datatype = 251
pin_shapes = 0
pin_labels = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if not shape.is_text():
                top.shapes(drawing).insert(shape)
                pin_shapes += 1
    elif info.datatype == label_datatype:
        pin_layer = layout.layer(info.layer, pin_datatype)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            top.shapes(pin_layer).insert(shape)
            pin_labels += 1
print(f"gds: drew {pin_shapes} pin shapes in metal and copied {pin_labels} labels to datatype {pin_datatype}")

# Find cells without a layout
# A macro that the kit ships with no layout may stand as an empty cell where
# GDS_ALLOW_EMPTY names it.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
allowed = [name for name in empty if allow_empty and re.fullmatch(allow_empty, name)]
for name in allowed:
    print(f"gds: cell {name} has no layout in the kit and stays empty")
empty = [name for name in empty if name not in allowed]
for name in empty:
    print(f"gds: error: cell {name} has no layout")

# Find cells that nothing places
orphans = sorted(cell.name for cell in layout.top_cells() if cell.name != design)
for name in orphans:
    print(f"gds: error: cell {name} is placed by nothing")

if empty or orphans:
    sys.exit(f"gds: {len(empty)} empty and {len(orphans)} unplaced cells, no GDS written")

# Write the merged layout
layout.write(gds_file)
print(f"gds: wrote {gds_file}, {layout.cells()} cells")
