#!/usr/bin/env python3
import copy
import json
import re
import sys


def padded(inst):
    return (not inst["block"] and not inst["physical"]
            and (inst["master"].startswith(("SDFH", "ICG")) or inst["inputs"] >= 4))


def write(folder, name, facts):
    with open(f"{folder}/{name}.json", "w") as out:
        json.dump(facts, out)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tamper.py FOLDER FACTS_JSON LATENCY_REPORT")
    folder, facts_path, latency_path = sys.argv[1:]
    facts = json.load(open(facts_path))

    # trunk wire moved down to M3
    bad = copy.deepcopy(facts)
    for net in bad["clock_nets"].values():
        if not net["sinks"]:
            net["lengths"] = {"M3": sum(net["lengths"].values())}
    write(folder, "trunk", bad)

    # a copy of a padded cell against its right edge
    bad = copy.deepcopy(facts)
    first = next(inst for inst in bad["instances"] if padded(inst))
    twin = copy.deepcopy(first)
    width = first["box"][2] - first["box"][0]
    twin["name"] += "_twin"
    twin["box"] = [first["box"][2], first["box"][1], first["box"][2] + width, first["box"][3]]
    bad["instances"].append(twin)
    write(folder, "padding", bad)

    # a wire along the first reserved track of the first reserved layer
    bad = copy.deepcopy(facts)
    layer = bad["reserved_layers"][0]
    info = bad["tracks"][layer]
    origin = info["patterns"][0][0]
    x1, y1, x2, y2 = bad["die"]
    half = info["width"] / 2
    if info["direction"] == "HORIZONTAL":
        box = [x1, origin - half, x1 + 10, origin + half]
    else:
        box = [origin - half, y1, origin + half, y1 + 10]
    bad["shapes"].append(["tampered", "wire", layer, box])
    write(folder, "track", bad)

    # every cell in SLVT
    bad = copy.deepcopy(facts)
    for inst in bad["instances"]:
        if not inst["block"] and not inst["physical"]:
            inst["master"] = re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_SL", inst["master"])
    write(folder, "slvt", bad)

    # one core register 100 ps late
    lines = open(latency_path).read().splitlines()
    for index, line in enumerate(lines):
        port, corner, kind, pin, late, early = line.split()
        if port == "clk" and kind == "register":
            lines[index] = f"{port} {corner} {kind} {pin} {float(late) + 100:.2f} {float(early) + 100:.2f}"
            break
    with open(f"{folder}/skew.txt", "w") as out:
        out.write("\n".join(lines) + "\n")

    # one macro clocked 10 ps after the register mean
    lines = open(latency_path).read().splitlines()
    registers = [float(line.split()[4]) for line in lines
                 if line.split()[0] == "clk" and line.split()[2] == "register"]
    mean = sum(registers) / len(registers)
    for index, line in enumerate(lines):
        port, corner, kind, pin, late, early = line.split()
        if port == "clk" and kind == "macro":
            shift = mean + 10 - float(late)
            lines[index] = f"{port} {corner} {kind} {pin} {float(late) + shift:.2f} {float(early) + shift:.2f}"
            break
    with open(f"{folder}/macro_window.txt", "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
