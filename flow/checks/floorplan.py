#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

TOLERANCE = 0.002


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, name, detail):
        (self.passes if condition else self.failures).append(f"{name}: {detail}")
        return condition


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def utilization(check, start, settings):
    core = start["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    pad_sites = int(settings["FLOOR_PAD_SITES"])
    site = start["site_width"]
    area = 0.0
    for inst in start["instances"]:
        x1, y1, x2, y2 = inst["box"]
        area += (x2 - x1) * (y2 - y1)
        if is_padded(inst):
            area += 2 * pad_sites * site * (y2 - y1)
    percent = 100 * area / core_area
    target = 100 * float(settings["FLOOR_UTILIZATION"])
    check.expect(abs(target - 48) < 1e-9, "utilization setting", f"{target:.1f}% against the plan's 48%")
    check.expect(abs(percent - 48) <= 1, "starting utilization",
                 f"{percent:.2f}% of the core (cells, padding, taps and macros at {start['stage']})")


def is_padded(inst):
    master = inst["master"]
    if inst["block"]:
        return False
    return master.startswith("SDFH") or master.startswith("ICG") or inst["inputs"] >= 4


def outline(check, layout):
    x1, y1, x2, y2 = layout["die"]
    width, height = x2 - x1, y2 - y1
    check.expect(abs(width / height - 2) <= TOLERANCE * 2, "outline",
                 f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1 with the long edges north and south")


def lanes(layout, settings):
    core = layout["core"]
    column = float(settings["FLOOR_FT_COLUMN_UM"])
    slice_width = (core[2] - core[0] - 2 * column) / 4
    return [(core[0] + column + i * slice_width, core[0] + column + (i + 1) * slice_width) for i in range(4)]


def pin_edge(master, orient):
    """The macro edge that holds its signal pins, after orientation."""
    width = master["width"]
    lefts = sum(1 for b in master["signal_pins"] if b[0] <= 0.001)
    rights = sum(1 for b in master["signal_pins"] if b[2] >= width - 0.001)
    edge = "west" if lefts >= rights else "east"
    if orient in ("MY", "R180"):
        edge = "east" if edge == "west" else "west"
    elif orient not in ("R0", "MX"):
        return None
    return edge


def macros(check, layout, settings):
    core = layout["core"]
    clear = float(settings["MACRO_EDGE_CLEAR_UM"])
    halo = float(settings["MACRO_HALO_UM"])
    pattern = re.compile(settings["MACRO_LANE_PATTERN"])
    slices = lanes(layout, settings)
    blocks = [inst for inst in layout["instances"] if inst["block"]]
    check.expect(len(blocks) == 24, "macro count", f"{len(blocks)} macros")
    for inst in blocks:
        x1, y1, x2, y2 = inst["box"]
        gaps = {"west": x1 - core[0], "south": y1 - core[1], "east": core[2] - x2, "north": core[3] - y2}
        bad = {edge: gap for edge, gap in gaps.items() if not (abs(gap) < 0.001 or gap >= clear - 0.001)}
        check.expect(not bad, "macro edge clearance",
                     f"{inst['name']} " + (", ".join(f"{e} {g:.3f} um" for e, g in bad.items()) if bad
                                            else "flush or at least %.0f um from every core edge" % clear))
        match = pattern.search(inst["name"])
        if not check.expect(match is not None, "macro lane", f"{inst['name']} names a lane"):
            continue
        lane = int(match.group(1))
        left, right = slices[lane]
        centre = (left + right) / 2
        inside = x1 >= left - 0.001 and x2 <= right + 0.001
        check.expect(inside, "macro in its lane", f"{inst['name']} at x {x1:.3f} to {x2:.3f} in lane {lane} "
                     f"({left:.3f} to {right:.3f})")
        edge = pin_edge(layout["macro_masters"][inst["master"]], inst["orient"])
        facing = (edge == "east" and x2 <= centre + 0.001) or (edge == "west" and x1 >= centre - 0.001)
        check.expect(facing, "macro orientation",
                     f"{inst['name']} {inst['orient']} has its pins on the {edge} edge, "
                     f"{'toward' if facing else 'away from'} the lane centre at {centre:.3f}")
    for i, a in enumerate(blocks):
        grown = [a["box"][0] - 2 * halo, a["box"][1] - 2 * halo, a["box"][2] + 2 * halo, a["box"][3] + 2 * halo]
        for b in blocks[i + 1:]:
            check.expect(not overlap(grown, b["box"]), "macro spacing",
                         f"{a['name']} and {b['name']} at least two halos ({2 * halo} um) apart")
    cells = [inst for inst in layout["instances"] if not inst["block"]]
    intruders = defaultdict(int)
    for inst in blocks:
        keep_out = [inst["box"][0] - halo, inst["box"][1] - halo, inst["box"][2] + halo, inst["box"][3] + halo]
        for cell in cells:
            if overlap(keep_out, cell["box"]):
                intruders[inst["name"]] += 1
    check.expect(not intruders, "macro keep-outs",
                 ", ".join(f"{n}: {c} cells" for n, c in intruders.items()) or f"no cell within {halo} um of a macro")


def pins(check, layout, settings):
    x1, y1, x2, y2 = layout["die"]
    slices = lanes(layout, settings)
    width = x2 - x1
    rules = [
        (r"mem_(row|col)\d_", "south", settings["PIN_SOUTH_LAYER"], float(settings["PIN_SOUTH_PITCH_UM"])),
        (r"s_query_|m_path_|s_axil_|clk$|axil_clk$|rst_n$|axil_rst_n$|scan_|test_mode$",
         "north", settings["PIN_NORTH_LAYER"], float(settings["PIN_NORTH_PITCH_UM"])),
        (r"ft_in\[", "west", settings["PIN_SIDE_LAYER"], float(settings["PIN_SIDE_PITCH_UM"])),
        (r"ft_out\[", "east", settings["PIN_SIDE_LAYER"], float(settings["PIN_SIDE_PITCH_UM"])),
    ]
    where = {}
    for port in layout["ports"]:
        if port["type"] in ("POWER", "GROUND"):
            continue
        name = port["name"]
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if not check.expect(rule is not None, "pin side", f"{name} belongs to a pin group"):
            continue
        _, edge, layer, _ = rule
        if not check.expect(len(port["shapes"]) > 0, "pin placed", f"{name} has a shape"):
            continue
        shape = port["shapes"][0]
        bx1, by1, bx2, by2 = shape["box"]
        sides = {"south": abs(by1 - y1) < 0.001, "north": abs(by2 - y2) < 0.001,
                 "west": abs(bx1 - x1) < 0.001, "east": abs(bx2 - x2) < 0.001}
        check.expect(sides[edge] and shape["layer"] == layer, "pin side",
                     f"{name} on the {edge} edge on {layer}, found {shape['layer']} at {shape['box']}")
        where[name] = ((bx1 + bx2) / 2, (by1 + by2) / 2)
    for edge, pattern, pitch, axis in (("south", r"mem_", rules[0][3], 0), ("north", rules[1][0], rules[1][3], 0),
                                       ("west", r"ft_in\[", rules[2][3], 1), ("east", r"ft_out\[", rules[3][3], 1)):
        positions = sorted(p[axis] for n, p in where.items() if re.match(pattern, n))
        closest = min((b - a for a, b in zip(positions, positions[1:])), default=pitch)
        check.expect(closest >= pitch - 0.001, "pin pitch", f"{edge} pins at least {pitch} um apart, closest {closest:.3f}")
    for lane, (left, right) in enumerate(slices):
        xs = [p[0] for n, p in where.items() if re.match(rf"mem_(row|col){lane}_", n)]
        if not check.expect(len(xs) == 308, "memory pins", f"lane {lane} has {len(xs)} of 308 pins"):
            continue
        centre = (min(xs) + max(xs)) / 2
        check.expect(min(xs) >= left and max(xs) <= right and abs(centre - (left + right) / 2) < 0.5,
                     "memory pins", f"lane {lane} pins from {min(xs):.3f} to {max(xs):.3f}, "
                     f"under its slice ({left:.3f} to {right:.3f})")
    north = [n for n in where if re.match(rules[1][0], n)]
    for group, low, high in ((r"s_query_|m_path_|clk$", 0.25, 0.75), (r"s_axil_|axil_clk$", 0.5, 1.0),
                             (r"scan_", 0.0, 0.5)):
        xs = [where[n][0] for n in north if re.match(group, n)]
        inside = xs and min(xs) >= x1 + low * width and max(xs) <= x1 + high * width
        check.expect(bool(inside), "north pin groups",
                     f"{group} from {min(xs, default=0):.3f} to {max(xs, default=0):.3f} within "
                     f"{low * width:.1f} to {high * width:.1f} um")
    if "clk" in where:
        check.expect(abs(where["clk"][0] - (x1 + width / 2)) < 1, "clock pin",
                     f"clk at x {where['clk'][0]:.3f}, centre {x1 + width / 2:.3f}")
    mismatched = [i for i in range(576)
                  if f"ft_in[{i}]" not in where or f"ft_out[{i}]" not in where
                  or abs(where[f"ft_in[{i}]"][1] - where[f"ft_out[{i}]"][1]) > 0.001]
    check.expect(not mismatched, "feedthrough pins",
                 f"bits at different heights or missing: {mismatched[:5]}" if mismatched
                 else "every bit of ft_in at the height of the same bit of ft_out")


def regions(check, layout, settings):
    core = layout["core"]
    column = float(settings["FLOOR_FT_COLUMN_UM"])
    loads = defaultdict(list)
    drivers = {}
    for inst in layout["instances"]:
        for pin, net in inst["pins"].items():
            if net is None:
                continue
            if pin in ("QN", "Q", "Y", "GCLK"):
                drivers[net] = inst
            else:
                loads[net].append((inst, pin))

    def register_after(net):
        while True:
            found = loads.get(net, [])
            if len(found) != 1:
                return None
            inst, pin = found[0]
            if inst["master"].startswith(("SDFH", "DFF")) and pin == "D":
                return inst
            if not inst["master"].startswith(("BUF", "INV")):
                return None
            net = inst["pins"].get("Y")

    def register_before(net):
        while True:
            inst = drivers.get(net)
            if inst is None:
                return None
            if inst["master"].startswith(("SDFH", "DFF")):
                return inst
            if not inst["master"].startswith(("BUF", "INV")):
                return None
            net = inst["pins"].get("A")

    spans = {"west": (core[0], core[0] + column, "ft_in[", register_after),
             "east": (core[2] - column, core[2], "ft_out[", register_before)}
    for side, (left, right, prefix, find) in spans.items():
        registers = [find(p["net"]) for p in layout["ports"] if p["name"].startswith(prefix)]
        found = [r for r in registers if r is not None]
        outside = [r["name"] for r in found if r["box"][0] < left - 0.001 or r["box"][2] > right + 0.001]
        check.expect(len(found) == 576 and not outside, "feedthrough column",
                     f"{side} column ({left:.3f} to {right:.3f} um) holds {len(found) - len(outside)} of "
                     f"576 registers next to the {prefix}*] pins" + (f", e.g. {outside[0]} outside" if outside else ""))


def reserved_tracks(check, layout, settings):
    stride = int(settings["FLOOR_RESERVED_STRIDE"])
    reserved = {"M6": [], "M7": []}
    for item in layout["obstructions"]:
        if item["layer"] in reserved:
            reserved[item["layer"]].append(item["box"])
    x1, y1, x2, y2 = layout["die"]
    expected = {"M6": int((y2 - y1) / 0.064 / stride), "M7": int((x2 - x1) / 0.064 / stride)}
    for layer, boxes in reserved.items():
        full = [b for b in boxes if (layer == "M6" and b[0] <= x1 and b[2] >= x2) or (layer == "M7" and b[1] <= y1 and b[3] >= y2)]
        check.expect(len(full) >= expected[layer], "reserved tracks",
                     f"{len(full)} tracks on {layer} held across the outline, {expected[layer]} needed")
    hits = 0
    for net, net_type, layer, *shape in layout["upper_shapes"]:
        if layer in reserved:
            for b in reserved[layer]:
                if overlap(shape, b):
                    hits += 1
    check.expect(hits == 0, "reserved tracks", f"{hits} grid shapes on a reserved track")


def layers(check, layout, settings):
    top = layer_number(settings["ROUTE_MAX_LAYER"])
    check.expect(top is not None and top <= 7, "signal layers", f"routing stops at {settings['ROUTE_MAX_LAYER']}")
    for port in layout["ports"]:
        for shape in port["shapes"]:
            number = layer_number(shape["layer"])
            if port["type"] in ("POWER", "GROUND"):
                check.expect(shape["layer"] == "M9", "supply pins", f"{port['name']} on {shape['layer']}")
            else:
                check.expect(number is not None and number <= 7, "signal layers", f"{port['name']} on {shape['layer']}")
    signal = [s for s in layout["upper_shapes"] if s[1] not in ("POWER", "GROUND") and layer_number(s[2]) > 7]
    check.expect(not signal, "power layers", f"{len(signal)} signal shapes on M8 or M9")
    grid = [s for s in layout["upper_shapes"] if s[1] in ("POWER", "GROUND") and s[2] in ("M6", "M7")]
    sizes = [(s[5] - s[3], s[6] - s[4]) for s in grid]
    long_ones = [s for s in sizes if max(s) > 0.1]
    check.expect(not long_ones, "M6 and M7 grid shapes", f"{len(grid)} via landings, {len(long_ones)} longer than 0.1 um")


def padding(check, layout, settings):
    pad = int(settings["FLOOR_PAD_SITES"]) * layout["site_width"]
    by_row = defaultdict(list)
    for inst in layout["instances"]:
        if inst["block"] or inst["status"] not in ("PLACED", "FIXED", "FIRM", "LOCKED"):
            continue
        by_row[round(inst["box"][1], 3)].append(inst)
    touching = 0
    padded_count = 0
    for row in by_row.values():
        row.sort(key=lambda inst: inst["box"][0])
        for left, right in zip(row, row[1:]):
            gap = right["box"][0] - left["box"][2]
            if (is_padded(left) or is_padded(right)) and gap < pad - 0.001:
                touching += 1
        padded_count += sum(1 for inst in row if is_padded(inst))
    check.expect(touching == 0, "padding", f"{touching} neighbours closer than {pad:.3f} um to a padded cell "
                 f"({padded_count} padded cells)")


def chains(check, layout, settings):
    count = int(settings["SCAN_CHAINS"])
    instances = layout["instances"]
    loads = defaultdict(list)
    for inst in instances:
        for pin in ("SI", "D", "A", "RESETN", "SETN"):
            net = inst["pins"].get(pin)
            if net is not None:
                loads[net].append((inst, pin))
    ports = {p["name"]: p for p in layout["ports"]}
    port_nets = {p["net"]: p["name"] for p in layout["ports"] if p["net"]}
    flops = {inst["name"] for inst in instances if inst["master"].startswith("SDFH")}
    synchronizers = set()
    for port in ("rst_n", "axil_rst_n"):
        frontier = [ports[port]["net"]] if port in ports else []
        first_stages = []
        while frontier:
            net = frontier.pop()
            for inst, pin in loads[net]:
                if inst["master"].startswith(("BUF", "INV")) and pin == "A":
                    frontier.append(inst["pins"].get("Y"))
                elif pin in ("D", "RESETN", "SETN") and inst["master"].startswith(("DFF", "SDFH")):
                    first_stages.append(inst)
        for first in first_stages:
            synchronizers.add(first["name"])
            stack = [first["pins"].get("QN") or first["pins"].get("Q")]
            while stack:
                net = stack.pop()
                for inst, pin in loads[net]:
                    if inst["master"].startswith(("BUF", "INV")) and pin == "A":
                        stack.append(inst["pins"].get("Y"))
                    elif pin == "D" and inst["master"].startswith(("DFF", "SDFH")):
                        synchronizers.add(inst["name"])
    check.expect(len(synchronizers) in (0, 4), "reset synchronizers", f"{len(synchronizers)} flops found")
    def targets(net, chain):
        # scan inputs, lockup latches or the chain's port behind any buffers
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if port_nets.get(net) == f"scan_out[{chain}]":
                found.append((None, "port"))
            for inst, pin in loads[net]:
                if pin == "SI" or (pin == "D" and inst["master"].startswith("DLL")):
                    found.append((inst, pin))
                elif pin == "A" and inst["master"].startswith(("BUF", "INV", "HB")):
                    frontier.append(inst["pins"].get("Y"))
        return found

    lengths = []
    visited = set()
    for chain in range(count):
        name = f"scan_in[{chain}]"
        if not check.expect(name in ports and ports[name]["net"], "scan chains", f"{name} is connected"):
            continue
        net = ports[name]["net"]
        length = 0
        last = None
        ended = False
        while length <= len(flops):
            found = targets(net, chain)
            if len(found) != 1:
                break
            inst, pin = found[0]
            if pin == "port":
                ended = True
                break
            if pin == "SI":
                length += 1
                last = inst["name"]
                visited.add(inst["name"])
                net = inst["pins"].get("QN")
            else:
                net = inst["pins"].get("Q")
        check.expect(ended, "scan chains", f"chain {chain} runs from {name} to scan_out[{chain}] through {length} flops")
        check.expect(last not in synchronizers, "scan chains", f"chain {chain} does not end on a synchronizer")
        lengths.append(length)
    check.expect(len(lengths) == count, "scan chains", f"{len(lengths)} of {count} chains traced")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        check.expect(spread <= 0.10 and min(lengths) > 0, "scan balance",
                     f"chains of {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
    missing = flops - visited
    check.expect(not missing, "scan coverage", f"{len(missing)} scan flops on no chain"
                 + (f", e.g. {sorted(missing)[:3]}" if missing else ""))
    check.expect(not (synchronizers & flops), "scan coverage", "reset synchronizer flops are plain flops")
    plain = {inst["name"] for inst in instances if inst["master"].startswith("DFF")} - synchronizers
    check.expect(not plain, "scan coverage", f"{len(plain)} flops other than the reset synchronizers are not scan flops"
                 + (f", e.g. {sorted(plain)[:3]}" if plain else ""))


def threshold_voltage(check, layout, settings):
    cells = [inst for inst in layout["instances"] if not inst["block"] and not inst["master"].startswith("TAPCELL")]
    slvt = sum(1 for inst in cells if inst["master"].endswith("_ASAP7_75t_SL"))
    share = slvt / max(len(cells), 1)
    limit = float(settings["PLACE_SLVT_SHARE_MAX"])
    check.expect(cells and share <= limit, "slvt share", f"{slvt} of {len(cells)} cells, {100 * share:.1f}% "
                 f"against at most {100 * limit:.0f}%")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan.py SETTINGS START_JSON PLACED_JSON")
    settings = read_settings(sys.argv[1])
    start = json.load(open(sys.argv[2]))
    layout = json.load(open(sys.argv[3]))
    check = Check()
    for step in (lambda: utilization(check, start, settings), lambda: outline(check, layout),
                 lambda: macros(check, layout, settings), lambda: pins(check, layout, settings),
                 lambda: regions(check, layout, settings), lambda: reserved_tracks(check, layout, settings),
                 lambda: layers(check, layout, settings), lambda: padding(check, layout, settings),
                 lambda: chains(check, layout, settings), lambda: threshold_voltage(check, layout, settings)):
        step()
    summary = defaultdict(int)
    for line in check.passes:
        summary[line.split(":")[0]] += 1
    for name, number in sorted(summary.items()):
        print(f"pass  {name} ({number})")
    for line in check.failures:
        print(f"FAIL  {line}")
    print(f"floorplan and scan: {len(check.failures)} failures, {len(check.passes)} passes")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
