#!/usr/bin/env python3
import re
import sys


def split_lef(lines):
    """Header lines, PIN blocks in order, and the lines from OBS to the end."""
    header = []
    pins = []
    index = 0
    while not lines[index].startswith("  PIN "):
        header.append(lines[index])
        index += 1
    while lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        end = lines.index(f"  END {name}", index)
        pins.append(lines[index:end + 1])
        index = end + 1
    return header, pins, lines[index:]


def join_lef(header, pins, rest):
    return header + [line for pin in pins for line in pin] + rest


def layer_rects(rest, layer):
    """Index of a layer's LAYER line in the OBS part and its rectangles."""
    start = rest.index(f"    LAYER {layer} ;")
    rects = []
    for line in rest[start + 1:]:
        if not line.strip().startswith("RECT"):
            break
        rects.append([float(value) for value in line.split()[1:5]])
    return start, rects


def number(value):
    return f"{value:.3f}"


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def lef_faults(folder, lef_path):
    lines = open(lef_path).read().rstrip("\n").split("\n")
    header, pins, rest = split_lef(lines)
    names = [pin[0].split()[1] for pin in pins]

    # an obstruction on the first reserved M6 track, in the gap between two strips
    start, rects = layer_rects(rest, "M6")
    low, high = rects[0][3], rects[1][1]
    bad = rest[:start + 1] + [f"      RECT 0.000 {number(low)} 10.000 {number(high)} ;"] + rest[start + 1:]
    write(f"{folder}/lef_obstruction_on_track.lef", join_lef(header, pins, bad))

    # a pin shape on a reserved M7 track
    start, rects = layer_rects(rest, "M7")
    low, high = rects[0][2], rects[1][0]
    bad = [list(pin) for pin in pins]
    port = bad[0].index("    PORT")
    bad[0][port + 1:port + 1] = ["      LAYER M7 ;", f"        RECT {number(low)} 0.000 {number(high)} 0.500 ;"]
    write(f"{folder}/lef_pin_on_track.lef", join_lef(header, bad, rest))

    # one port left out, and one listed twice
    write(f"{folder}/lef_missing_port.lef", join_lef(header, pins[:100] + pins[101:], rest))
    write(f"{folder}/lef_repeated_port.lef", join_lef(header, pins[:201] + pins[200:], rest))

    # scan_en moved from the north edge to the south edge
    bad = [list(pin) for pin in pins]
    pin = bad[names.index("scan_en")]
    for index, line in enumerate(pin):
        if line.strip().startswith("RECT"):
            x1, y1, x2, y2 = (float(value) for value in line.split()[1:5])
            pin[index] = f"        RECT {number(x1)} 0.000 {number(x2)} {number(y2 - y1)} ;"
    write(f"{folder}/lef_wrong_side.lef", join_lef(header, bad, rest))

    # the first two pins of the south edge swapped in the listing
    write(f"{folder}/lef_swapped_pins.lef", join_lef(header, [pins[1], pins[0]] + pins[2:], rest))

    # VDD on M8 instead of M9
    bad = [list(pin) for pin in pins]
    pin = bad[names.index("VDD")]
    pin[pin.index("      LAYER M9 ;")] = "      LAYER M8 ;"
    write(f"{folder}/lef_supply_layer.lef", join_lef(header, bad, rest))

    # no obstruction on M3
    start, rects = layer_rects(rest, "M3")
    write(f"{folder}/lef_bare_layer.lef", join_lef(header, pins, rest[:start] + rest[start + 1 + len(rects):]))


def liberty_faults(folder, lib_path):
    lines = open(lib_path).read().split("\n")

    # the first hold arc 20 ps short
    bad = list(lines)
    start = next(index for index, line in enumerate(bad) if "timing_type : hold_rising;" in line)
    index = next(index for index in range(start, len(bad)) if "values(" in bad[index])
    value = float(re.search(r'values\("([^"]+)"\)', bad[index]).group(1))
    bad[index] = re.sub(r'values\("[^"]+"\)', f'values("{value - 20:.5f}")', bad[index])
    write(f"{folder}/liberty_short_hold.lib", bad)

    # the first early clock to output arc 50 ps late
    bad = list(lines)
    start = next(index for index, line in enumerate(bad) if 'when : "!' in line)
    index = next(index for index in range(start, len(bad)) if "values(" in bad[index])
    values = [float(value) + 50 for value in re.search(r'values\("([^"]+)"\)', bad[index]).group(1).split(",")]
    bad[index] = re.sub(r'values\("[^"]+"\)', f'values("{",".join(f"{value:.5f}" for value in values)}")', bad[index])
    write(f"{folder}/liberty_late_early.lib", bad)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_faults.py FOLDER LEF LIBERTY")
    folder, lef_path, lib_path = sys.argv[1:]
    lef_faults(folder, lef_path)
    liberty_faults(folder, lib_path)


if __name__ == "__main__":
    main()
