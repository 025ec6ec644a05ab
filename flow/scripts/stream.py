# GDS of the routed block from its DEF and the kit's LEF and GDS; run by klayout -zz
# with in_def, top, lefs, gds, tech, layers, allow_empty, out and picture
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the kit's .lyt names its LEF relative to the DEF, so the files are given here
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()
allowed = re.compile(allow_empty)

# cells from the LEF give way to the kit's layouts; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split(","):
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} kept, it has no GDS in the kit")
        else:
            print(f"error: cell {cell.name} has no GDS")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors in the GDS merge")
result.write(out)
print(f"wrote {out}")

# signal layers M3, M4, M6 and M7, since the rails and the M5 straps would
# cover the rest
view = pya.LayoutView()
view.load_layout(out, False)
view.load_layer_props(layers)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in (30, 40, 60, 70) and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(picture, 1024, 512)
print(f"wrote {picture}")
