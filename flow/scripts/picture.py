import json

import pya

# klayout -zz -rd layout=JSON -rd png=PNG -r picture.py
placed = json.load(open(globals()["layout"]))

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("rwe")
kinds = {
    "die": "#000000",
    "macro": "#707070",
    "flop": "#1f77b4",
    "clock gate": "#d62728",
    "buffer": "#2ca02c",
    "logic": "#ff7f0e",
}
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(kinds)}


def box(values):
    return pya.DBox(*values).to_itype(picture.dbu)


canvas.shapes(layers["die"]).insert(box(placed["die"]))
for inst in placed["instances"]:
    master = inst["master"]
    if inst["block"]:
        kind = "macro"
    elif master.startswith("TAPCELL"):
        continue
    elif master.startswith(("SDFH", "DFF", "DLL")):
        kind = "flop"
    elif master.startswith("ICG"):
        kind = "clock gate"
    elif master.startswith(("BUF", "INV", "HB")):
        kind = "buffer"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(box(inst["box"]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, (name, colour) in enumerate(kinds.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1200, 640)
