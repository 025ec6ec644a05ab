# LEF abstract of the final database; run by openroad -python
import os

import odb

build = os.environ["BUILD_DIR"]
top = os.environ["DESIGN_TOP"]
reserved_layers = os.environ["FLOOR_RESERVED_LAYERS"].split()
stride = int(os.environ["FLOOR_RESERVED_STRIDE"])

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/final.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDefUnits()
die = block.getDieArea()
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
places = len(str(dbu)) - 1


def um(value):
    return f"{value / dbu:.{places}f}"


def rect(box):
    return "RECT " + " ".join(um(value) for value in box) + " ;"


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# signal pins, each edge from its west or south end
edges = ("south", "north", "west", "east")


def edge_of(box):
    if box[1] <= outline[1]:
        return "south"
    if box[3] >= outline[3]:
        return "north"
    if box[0] <= outline[0]:
        return "west"
    if box[2] >= outline[2]:
        return "east"
    raise SystemExit(f"a pin at {[um(value) for value in box]} does not touch the outline")


pins = []
supplies = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies.append(bterm)
        continue
    shapes = [(box.getTechLayer().getName(), box_of(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        raise SystemExit(f"pin {bterm.getName()} has no shape")
    first = shapes[0][1]
    edge = edge_of(first)
    along = first[0] + first[2] if edge in ("south", "north") else first[1] + first[3]
    pins.append((edges.index(edge), along, bterm, shapes))
pins.sort(key=lambda pin: pin[:2])

# supply pins on the grid's top layer
if not supplies:
    raise SystemExit("the block has no supply pins")
supply_wires = {}
for bterm in supplies:
    supply_wires[bterm] = [(wire.getTechLayer(), box_of(wire)) for swire in bterm.getNet().getSWires()
                           for wire in swire.getWires() if not wire.isVia()]
supply_level = max(layer.getRoutingLevel() for wires in supply_wires.values() for layer, box in wires)
supply_layer = next(layer for layer in tech.getLayers()
                    if layer.getType() == "ROUTING" and layer.getRoutingLevel() == supply_level)
supply_shapes = {bterm: sorted(box for layer, box in wires if layer.getRoutingLevel() == supply_level)
                 for bterm, wires in supply_wires.items()}


# free rectangles of the outline around keep-out boxes, in strips cut at every
# keep-out edge across the axis that has fewer of them
def free_strips(keepouts, bounds):
    low_x, low_y, high_x, high_y = bounds
    cuts = sorted({low_y, high_y} | {value for box in keepouts for value in (box[1], box[3])})
    finished = []
    running = {}
    for bottom, top_edge in zip(cuts, cuts[1:]):
        spans = sorted((box[0], box[2]) for box in keepouts if box[1] < top_edge and box[3] > bottom)
        free = []
        at = low_x
        for start, end in spans:
            if start > at:
                free.append((at, start))
            at = max(at, end)
        if at < high_x:
            free.append((at, high_x))
        for span in list(running):
            if span not in free:
                finished.append((span[0], running.pop(span), span[1], bottom))
        for span in free:
            running.setdefault(span, bottom)
    finished.extend((span[0], start, span[1], high_y) for span, start in running.items())
    return sorted(finished)


def free_rects(keepouts):
    keepouts = [(max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
                for box in keepouts]
    keepouts = [box for box in keepouts if box[2] > box[0] and box[3] > box[1]]
    across_y = {value for box in keepouts for value in (box[1], box[3])}
    across_x = {value for box in keepouts for value in (box[0], box[2])}
    if len(across_y) <= len(across_x):
        return free_strips(keepouts, outline)
    turned = [(box[1], box[0], box[3], box[2]) for box in keepouts]
    bounds = (outline[1], outline[0], outline[3], outline[2])
    return sorted((box[1], box[0], box[3], box[2]) for box in free_strips(turned, bounds))


# keep-outs: the reserved tracks, and each signal pin with spacing round it
keepouts = {}
for name in reserved_layers:
    layer = tech.findLayer(name)
    grid = block.findTrackGrid(layer)
    horizontal = layer.getDirection() == "HORIZONTAL"
    positions = grid.getGridY() if horizontal else grid.getGridX()
    clear = layer.getWidth() // 2 + layer.getSpacing()
    for at in positions[::stride]:
        if horizontal:
            box = (outline[0], at - clear, outline[2], at + clear)
        else:
            box = (at - clear, outline[1], at + clear, outline[3])
        keepouts.setdefault(name, []).append(box)

for index, along, bterm, shapes in pins:
    for name, box in shapes:
        spacing = tech.findLayer(name).getSpacing()
        keepouts.setdefault(name, []).append((max(box[0] - spacing, outline[0]), max(box[1] - spacing, outline[1]),
                                              min(box[2] + spacing, outline[2]), min(box[3] + spacing, outline[3])))

blocked = [layer for layer in tech.getLayers()
           if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < supply_level]

lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {top}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {top} 0 0 ;",
    f"  SIZE {um(outline[2] - outline[0])} BY {um(outline[3] - outline[1])} ;",
]
for index, along, bterm, shapes in pins:
    lines += [f"  PIN {bterm.getName()}",
              f"    DIRECTION {bterm.getIoType()} ;",
              f"    USE {bterm.getSigType()} ;",
              "    PORT"]
    for name, box in shapes:
        lines += [f"      LAYER {name} ;", f"        {rect(box)}"]
    lines += ["    END", f"  END {bterm.getName()}"]

for bterm in sorted(supplies, key=lambda bterm: bterm.getName()):
    lines += [f"  PIN {bterm.getName()}",
              "    DIRECTION INOUT ;",
              f"    USE {bterm.getSigType()} ;",
              "    PORT",
              f"      LAYER {supply_layer.getName()} ;"]
    lines += [f"        {rect(box)}" for box in supply_shapes[bterm]]
    lines += ["    END", f"  END {bterm.getName()}"]

lines.append("  OBS")
for layer in blocked:
    lines.append(f"    LAYER {layer.getName()} ;")
    lines += [f"      {rect(box)}" for box in free_rects(keepouts.get(layer.getName(), []))]
lines += ["  END", f"END {top}", "", "END LIBRARY"]

os.makedirs(f"{build}/views", exist_ok=True)
with open(f"{build}/views/{top}.lef", "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{len(pins)} signal pins, {len(supplies)} supply pins on {supply_layer.getName()}, "
      f"obstructions on {blocked[0].getName()} to {blocked[-1].getName()}")
