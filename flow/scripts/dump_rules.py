# layout facts for the rule and threshold checks, as JSON; run by openroad -python
import json
import os
import re
import sys

import odb

stage = os.environ["DUMP_STAGE"]
build = os.environ["BUILD_DIR"]
watched = os.environ["FLOOR_RESERVED_LAYERS"].split()

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/{stage}.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDefUnits()


def um(value):
    return round(value / dbu, 4)


def box(shape):
    return [um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax())]


def input_count(master):
    return sum(1 for mterm in master.getMTerms()
               if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT")


# tracks of the reserved layers
tracks = {}
for name in watched:
    layer = tech.findLayer(name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        patterns = [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
    else:
        patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    tracks[name] = {"direction": layer.getDirection(), "width": um(layer.getWidth()),
                    "patterns": [[um(origin), count, um(step)] for origin, count, step in patterns]}

obstructions = []
for obstruction in block.getObstructions():
    shape = obstruction.getBBox()
    obstructions.append({"layer": shape.getTechLayer().getName(), "box": box(shape)})

# fill, decap and taps
def physical(master):
    kind = master.getType()
    return (master.isFiller() or kind in ("CORE_WELLTAP", "CORE_SPACER") or kind.startswith("ENDCAP")
            or master.getName().startswith("DECAP"))


# cells
instances = []
for inst in block.getInsts():
    master = inst.getMaster()
    instances.append({"name": inst.getName(), "master": master.getName(), "block": master.isBlock(),
                      "physical": physical(master),
                      "inputs": input_count(master), "status": inst.getPlacementStatus(),
                      "box": box(inst.getBBox())})


# clock network, traced from the clock ports through buffers, inverters and
# clock gates; a net without other loads is part of the trunk
def tree_cell(inst):
    return re.match(r"(BUF|INV|CKINV|ICG)", inst.getMaster().getName()) is not None


clock_nets = {}
for port in ("clk", "axil_clk"):
    frontier = [block.findBTerm(port).getNet()]
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in clock_nets:
            continue
        sinks = 0
        for iterm in net.getITerms():
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if tree_cell(inst) and iterm.getMTerm().getName() in ("A", "CLK"):
                output = inst.getFirstOutput()
                if output is not None:
                    frontier.append(output.getNet())
            else:
                sinks += 1
        guides = {}
        for guide in net.getGuides():
            rect = guide.getBox()
            layer = guide.getLayer().getName()
            length = um(max(rect.dx(), rect.dy()) - min(rect.dx(), rect.dy()))
            guides[layer] = round(guides.get(layer, 0.0) + length, 4)
        clock_nets[net.getName()] = {"clock": port, "sinks": sinks, "lengths": {}, "guide_lengths": guides,
                                     "pins": len(net.getITerms()) + len(net.getBTerms())}


# routed shapes: (net, kind, layer, box) for every wire segment and via metal,
# and the centre-line length of each wire segment by layer for clock nets
def via_boxes(shape):
    via = shape.getTechVia()
    if via is None:
        via = shape.getBlockVia() if isinstance(shape, odb.dbSBox) else shape.getVia()
    x, y = shape.getViaXY()
    found = []
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            found.append((layer.getName(), [um(x + part.xMin()), um(y + part.yMin()),
                                            um(x + part.xMax()), um(y + part.yMax())]))
    return found


shapes = []
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    for layer, rect in via_boxes(shape):
                        if layer in watched:
                            shapes.append([name, "via", layer, rect])
                    continue
                layer = shape.getTechLayer().getName()
                if name in clock_nets:
                    dx, dy = shape.getDX(), shape.getDY()
                    length = um(max(dx, dy) - min(dx, dy))
                    lengths = clock_nets[name]["lengths"]
                    lengths[layer] = round(lengths.get(layer, 0.0) + length, 4)
                if layer in watched:
                    shapes.append([name, "wire", layer, box(shape)])
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for layer, rect in via_boxes(sbox):
                    if layer in watched:
                        shapes.append([name, "special via", layer, rect])
            elif sbox.getTechLayer().getName() in watched:
                shapes.append([name, "special wire", sbox.getTechLayer().getName(), box(sbox)])

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if shape.getTechLayer().getName() in watched:
                shapes.append([bterm.getName(), "pin", shape.getTechLayer().getName(), box(shape)])

for fill in block.getFills():
    layer = fill.getTechLayer().getName()
    if layer in watched:
        rect = odb.Rect()
        fill.getRect(rect)
        shapes.append(["fill", "fill", layer, box(rect)])

for inst in block.getInsts():
    master = inst.getMaster()
    transform = inst.getTransform()
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None and layer.getName() in watched:
            rect = obstruction.getBox()
            transform.apply(rect)
            shapes.append([inst.getName(), "cell obstruction", layer.getName(), box(rect)])

facts = {
    "stage": stage,
    "die": box(block.getDieArea()),
    "site_width": um(block.getRows()[0].getSite().getWidth()),
    "reserved_layers": watched,
    "tracks": tracks,
    "obstructions": obstructions,
    "instances": instances,
    "clock_nets": clock_nets,
    "shapes": shapes,
}
with open(f"{build}/reports/{stage}_rules.json", "w") as out:
    json.dump(facts, out)
print(f"{stage}: {len(instances)} instances, {len(clock_nets)} clock nets, {len(shapes)} shapes on {' '.join(watched)}")
