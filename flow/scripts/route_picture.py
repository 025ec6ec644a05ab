import json

import pya

# The routed block at the README's size: macros, the logic bands and the
# clock trunk told apart. It reads the layout facts that dump_rules.py writes
# for the rule checks (instances, clock nets, and the shapes on M6 and M7).
# klayout -zz -rd layout=JSON -rd png=PNG -r route_picture.py
facts = json.load(open(globals()["layout"]))

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("rwe")
# drawn in this order, so each kind covers the ones before it
kinds = {
    "die": "#ffffff",
    "signal wire": "#dddddd",
    "logic": "#f2d7a6",
    "flop": "#9dc3e6",
    "macro": "#505050",
    "clock leaf wire": "#ff9f1c",
    "clock trunk wire": "#d00000",
}
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(kinds)}


def box(values):
    return pya.DBox(*values).to_itype(picture.dbu)


canvas.shapes(layers["die"]).insert(box(facts["die"]))
for inst in facts["instances"]:
    master = inst["master"]
    if inst["block"]:
        kind = "macro"
    elif inst["physical"]:
        continue
    elif master.startswith(("SDFH", "DFF", "DLL")):
        kind = "flop"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(box(inst["box"]))

clock_nets = facts["clock_nets"]
counts = {}
for net, kind, layer, rect in facts["shapes"]:
    if kind not in ("wire", "via"):
        continue
    if net in clock_nets:
        kind = "clock leaf wire" if clock_nets[net]["sinks"] else "clock trunk wire"
    else:
        kind = "signal wire"
    # widened so that a wire shows at the picture's scale
    x1, y1, x2, y2 = rect
    widen = 0.35 if kind != "signal wire" else 0.0
    if x2 - x1 < y2 - y1:
        x1, x2 = x1 - widen, x2 + widen
    else:
        y1, y2 = y1 - widen, y2 + widen
    canvas.shapes(layers[kind]).insert(box([x1, y1, x2, y2]))
    counts[kind] = counts.get(kind, 0) + 1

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
    node.dither_pattern = 0
    node.width = 1
    if name == "die":
        node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1200, 620)
print(f"wrote {globals()['png']}: " + ", ".join(f"{count} {kind} shapes" for kind, count in sorted(counts.items())))
