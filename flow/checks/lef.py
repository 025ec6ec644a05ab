#!/usr/bin/env python3
import fnmatch
import re
import sys
from collections import Counter, defaultdict

EDGES = ("south", "north", "west", "east")
TOLERANCE = 1e-4


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# pin groups of the integration notes, each edge from its west or south end
def expected_order(ports):
    lane_port = ["req_valid", "req_ready", "req_tag*", "req_addr*", "rsp_valid", "rsp_ready", "rsp_tag*", "rsp_data*"]
    south = [f"mem_{kind}{lane}_{name}" for lane in range(4) for kind in ("row", "col") for name in lane_port]
    north = ["scan_en", "test_mode", "scan_in*", "scan_out*",
             "s_query_tvalid", "s_query_tready", "s_query_tdata*", "rst_n", "clk",
             "m_path_tvalid", "m_path_tready", "m_path_tlast", "m_path_tkeep*", "m_path_tdata*",
             "axil_rst_n", "axil_clk", "s_axil_aw*", "s_axil_w*", "s_axil_b*", "s_axil_ar*", "s_axil_r*"]
    groups = {"south": south, "north": north, "west": ["ft_in*"], "east": ["ft_out*"]}
    order = []
    for edge in EDGES:
        for pattern in groups[edge]:
            matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
            if not matched:
                raise ValueError(f"no port of the netlist matches {pattern}")
            order += [(edge, port) for port in sorted(matched, key=bus_key)]
    return order


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def read_lef(path):
    macro = {"name": None, "size": None, "pins": [], "obstructions": defaultdict(list)}
    tokens = open(path).read().replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    pin = None
    layer = None
    state = "library"
    while position < len(tokens):
        word = tokens[position]
        if state == "library":
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement()
            elif word == "MACRO":
                macro["name"] = tokens[position + 1]
                position += 2
                state = "macro"
            elif word == "END" and tokens[position + 1] == "LIBRARY":
                position += 2
            else:
                raise ValueError(f"{path}: unparsed statement at '{' '.join(tokens[position:position + 4])}'")
        elif state == "macro":
            if word in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
                statement()
            elif word == "SIZE":
                words = statement()
                macro["size"] = (float(words[1]), float(words[3]))
            elif word == "PIN":
                pin = {"name": tokens[position + 1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"].append(pin)
                position += 2
                state = "pin"
            elif word == "OBS":
                position += 1
                state = "obs"
            elif word == "END" and tokens[position + 1] == macro["name"]:
                position += 2
                state = "library"
            else:
                raise ValueError(f"{path}: unparsed statement in {macro['name']} at "
                                 f"'{' '.join(tokens[position:position + 4])}'")
        elif state in ("pin", "port"):
            if word == "DIRECTION":
                pin["direction"] = statement()[1]
            elif word == "USE":
                pin["use"] = statement()[1]
            elif word in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                statement()
            elif word == "PORT":
                position += 1
                state = "port"
            elif word == "LAYER" and state == "port":
                layer = statement()[1]
            elif word == "RECT" and state == "port":
                words = statement()
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif word == "END" and state == "port":
                position += 1
                state = "pin"
            elif word == "END" and tokens[position + 1] == pin["name"]:
                position += 2
                state = "macro"
            else:
                raise ValueError(f"{path}: unparsed statement in pin {pin['name']} at "
                                 f"'{' '.join(tokens[position:position + 4])}'")
        else:
            if word == "LAYER":
                layer = statement()[1]
            elif word == "RECT":
                words = statement()
                macro["obstructions"][layer].append(tuple(float(value) for value in words[1:5]))
            elif word == "END":
                position += 1
                state = "macro"
            else:
                raise ValueError(f"{path}: unparsed statement in OBS at '{' '.join(tokens[position:position + 4])}'")
    if macro["name"] is None or macro["size"] is None or state != "library":
        raise ValueError(f"{path}: no complete MACRO with a SIZE")
    return macro


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  match.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise ValueError(f"{path}: module {top} has no ports")
    return ports


def read_tracks(path):
    units = None
    die = None
    tracks = defaultdict(dict)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            break
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif words[0] == "TRACKS":
            axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
            tracks[layer].setdefault(axis, []).extend(start + index * step for index in range(count))
    if units is None or die is None or not tracks:
        raise ValueError(f"{path}: no units, die area or tracks before COMPONENTS")
    return ({layer: {axis: sorted(value / units for value in positions) for axis, positions in axes.items()}
             for layer, axes in tracks.items()}, [value / units for value in die])


def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            layers[name] = {}
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and len(words) == 3 and words[0] in ("TYPE", "DIRECTION", "WIDTH", "SPACING") and words[2] == ";":
            layers[name].setdefault(words[0].lower(), words[1])
    return layers


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def union_area(boxes, outline):
    clipped = [(max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
               for box in boxes]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    if len({value for box in clipped for value in (box[1], box[3])}) > len({value for box in clipped
                                                                          for value in (box[0], box[2])}):
        clipped = [(box[1], box[0], box[3], box[2]) for box in clipped]
    cuts = sorted({value for box in clipped for value in (box[1], box[3])})
    area = 0.0
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((box[0], box[2]) for box in clipped if box[1] < high and box[3] > low)
        covered = 0.0
        reach = None
        for start, end in spans:
            if reach is None or start > reach:
                covered += end - start
                reach = end
            elif end > reach:
                covered += end - reach
                reach = end
        area += covered * (high - low)
    return area


def edge_of(box, width, height):
    touches = []
    if abs(box[1]) < TOLERANCE:
        touches.append("south")
    if abs(box[3] - height) < TOLERANCE:
        touches.append("north")
    if abs(box[0]) < TOLERANCE:
        touches.append("west")
    if abs(box[2] - width) < TOLERANCE:
        touches.append("east")
    return touches


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: lef.py LEF NETLIST DEF TECH_LEF SETTINGS...")
    lef_path, netlist_path, def_path, tech_path = sys.argv[1:5]
    settings = read_settings(sys.argv[5:])
    macro = read_lef(lef_path)
    ports = read_netlist(netlist_path, macro["name"])
    tracks, die = read_tracks(def_path)
    tech = read_tech(tech_path)
    width, height = macro["size"]
    outline = (0.0, 0.0, width, height)
    reserved_layers = settings["FLOOR_RESERVED_LAYERS"].split()
    stride = int(settings["FLOOR_RESERVED_STRIDE"])
    supply_layer = "M" + str(max(int(number) for number in re.findall(r"^PDN_M(\d+)_", "\n".join(settings), re.M)))
    edge_layers = {"south": settings["PIN_SOUTH_LAYER"], "north": settings["PIN_NORTH_LAYER"],
                   "west": settings["PIN_SIDE_LAYER"], "east": settings["PIN_SIDE_LAYER"]}
    signal_pins = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    results = []

    # outline as the design's
    same = abs(die[2] - die[0] - width) < TOLERANCE and abs(die[3] - die[1] - height) < TOLERANCE
    results.append(("outline", same, f"SIZE {width} BY {height} um, die {die[2] - die[0]:.3f} x "
                                     f"{die[3] - die[1]:.3f} um"))

    # reserved tracks free of obstructions and pin shapes
    bands = defaultdict(list)
    hits = []
    counts = []
    for layer in reserved_layers:
        info = tech[layer]
        horizontal = info["direction"] == "HORIZONTAL"
        positions = tracks[layer]["Y" if horizontal else "X"][::stride]
        clear = float(info["width"]) / 2 + float(info["spacing"])
        for at in positions:
            if horizontal:
                bands[layer].append((outline[0], at - clear, outline[2], at + clear))
            else:
                bands[layer].append((at - clear, outline[1], at + clear, outline[3]))
        counts.append(f"{len(positions)} on {layer}")
        shapes = [("obstruction", box) for box in macro["obstructions"].get(layer, [])]
        shapes += [(f"pin {pin['name']}", box) for pin in macro["pins"] for name, box in pin["shapes"]
                   if name == layer]
        for owner, box in shapes:
            for band in bands[layer]:
                if overlap(box, band):
                    hits.append(f"{owner} on {layer} at {box}")
                    break
    results.append(("reserved tracks", not hits and all(bands[layer] for layer in reserved_layers),
                    f"{len(hits)} shapes within a wire's spacing of a reserved track ({', '.join(counts)} tracks)"
                    + (f"; e.g. {'; '.join(hits[:3])}" if hits else "")))

    # every port of the netlist exactly once, with its direction
    named = Counter(pin["name"] for pin in signal_pins)
    missing = sorted(set(ports) - set(named))
    extra = sorted(set(named) - set(ports))
    repeated = sorted(name for name, count in named.items() if count > 1)
    turned = sorted(pin["name"] for pin in signal_pins if pin["name"] in ports and pin["direction"] != ports[pin["name"]])
    passed = not (missing or extra or repeated or turned)
    results.append(("ports", passed, f"{len(ports)} ports in the netlist, {len(signal_pins)} signal pins; "
                                     f"{len(missing)} missing, {len(extra)} not in the netlist, "
                                     f"{len(repeated)} repeated, {len(turned)} with another direction"
                    + ("" if passed else f"; e.g. {(missing + extra + repeated + turned)[0]}")))

    # supply pins on the grid's top layer
    faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = [pin for pin in macro["pins"] if pin["name"] == name]
        if len(found) != 1:
            faults.append(f"{len(found)} pins {name}")
            continue
        pin = found[0]
        if pin["use"] != use or pin["direction"] != "INOUT":
            faults.append(f"{name} is {pin['direction']} {pin['use']}")
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != [supply_layer]:
            faults.append(f"{name} on {' '.join(layers) or 'no layer'}")
    if macro["obstructions"].get(supply_layer):
        faults.append(f"obstructions on {supply_layer}")
    results.append(("supply pins", not faults, f"VDD and VSS on {supply_layer} only, as POWER and GROUND"
                    + (f"; {'; '.join(faults)}" if faults else "")))

    # pin sides and order
    order = expected_order(ports)
    sides = dict((port, edge) for edge, port in order)
    unplaced = sorted(set(ports) - set(sides))
    wrong = []
    for pin in signal_pins:
        edge = sides.get(pin["name"])
        for layer, box in pin["shapes"]:
            if edge not in edge_of(box, width, height) or layer != edge_layers.get(edge):
                wrong.append(f"{pin['name']} on {layer} at {box}, expected on the {edge} edge on {edge_layers.get(edge)}")
                break
    listed = [(sides.get(pin["name"]), pin["name"]) for pin in signal_pins]
    boxes = [pin["shapes"][0][1] if pin["shapes"] else None for pin in signal_pins]
    steps = []
    for index, ((edge, name), (next_edge, next_name)) in enumerate(zip(listed, listed[1:])):
        pin_box, next_box = boxes[index], boxes[index + 1]
        if edge == next_edge and pin_box and next_box:
            axis = 0 if edge in ("south", "north") else 1
            if next_box[axis] <= pin_box[axis]:
                steps.append(f"{next_name} is not {'east' if axis == 0 else 'north'} of {name}")
    sequence = listed == order
    first_difference = next((f"pin {index + 1} is {got[1]}, the notes give {want[1]}"
                             for index, (got, want) in enumerate(zip(listed, order)) if got != want), "")
    results.append(("pin sides", not wrong and not unplaced,
                    f"{len(wrong)} pins off their edge or layer, {len(unplaced)} ports in no group of the notes"
                    + (f"; e.g. {(wrong + unplaced)[0]}" if wrong or unplaced else "")))
    results.append(("pin order", sequence and not steps,
                     f"pins listed {'in' if sequence else 'out of'} the notes' order, {len(steps)} steps back "
                     f"along an edge" + (f"; {first_difference}" if first_difference else "")
                     + (f"; {steps[0]}" if steps else "")))

    # obstructions over everything but the reserved tracks and the pins
    bare = []
    covering = []
    levels = sorted((int(name[1:]), name) for name, info in tech.items()
                    if info.get("type") == "ROUTING" and re.match(r"^M\d+$", name))
    for number, layer in levels:
        if number >= int(supply_layer[1:]):
            continue
        spacing = float(tech[layer].get("spacing", 0))
        free = list(bands.get(layer, []))
        free += [(box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
                 for pin in signal_pins for name, box in pin["shapes"] if name == layer]
        obstructions = macro["obstructions"].get(layer, [])
        uncovered = width * height - union_area(obstructions + free, outline)
        if uncovered > TOLERANCE:
            bare.append(f"{layer} {uncovered:.4f} um2")
        for pin in signal_pins:
            for name, box in pin["shapes"]:
                if name == layer and any(overlap(box, obstruction) for obstruction in obstructions):
                    covering.append(f"{pin['name']} on {layer}")
    results.append(("obstructions", not bare and not covering,
                    f"M1 to M{int(supply_layer[1:]) - 1} covered but for the reserved tracks and the pins; "
                    f"{len(bare)} layers with bare area, {len(covering)} pins under an obstruction"
                    + (f"; e.g. {(bare + covering)[0]}" if bare or covering else "")))

    failures = 0
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        failures += not passed
    print(f"LEF check of {lef_path}: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
