#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

from simulation import BENCHES, Failure, cell_models, cell_types, icarus, macro_models, main, need, run

WIDTH = 576
CYCLES = 48
LATENCY = 2
LONGEST = 8
SEED = 7331


def bits(text):
    value = ""
    for digit in text.lower():
        value += format(int(digit, 16), "04b") if digit in "0123456789abcdef" else "xxxx"
    return value[::-1]


def measure(label, log):
    taken = []
    seen = []
    for line in log.splitlines():
        sample = re.match(r"^ft (\d+) (\S+) (\S+)$", line)
        if sample:
            taken.append(bits(sample.group(2)))
            seen.append(bits(sample.group(3)))
    if len(taken) != CYCLES or "ft done" not in log:
        raise Failure(f"{label}: the run printed {len(taken)} of {CYCLES} cycles")
    if any(len(word) != WIDTH for word in taken + seen):
        raise Failure(f"{label}: a word is not {WIDTH} bits wide")
    if len(set(taken)) != CYCLES or any("x" in word for word in taken):
        raise Failure(f"{label}: the input words are not distinct and defined")

    # latency of every bit
    latencies = Counter()
    for bit in range(WIDTH):
        found = None
        for latency in range(LONGEST + 1):
            if all(seen[cycle][bit] == taken[cycle - latency][bit] for cycle in range(latency, CYCLES)):
                found = latency
                break
        latencies[found] += 1
    for latency, count in sorted(latencies.items(), key=lambda item: (item[0] is None, item[0])):
        measured = f"{latency} cycles" if latency is not None else f"no latency up to {LONGEST} cycles"
        print(f"{label}: {measured} on {count} of {WIDTH} bits")
    if latencies != Counter({LATENCY: WIDTH}):
        wrong = WIDTH - latencies[LATENCY]
        raise Failure(f"{label}: {wrong} of {WIDTH} bits are not delayed by exactly {LATENCY} cycles")


def simulate(label, sources, cells, folder):
    models, _ = macro_models()
    _, libraries = cell_models(cells, folder / f"{label}_cells.v")
    image = folder / f"{label}.vvp"
    icarus("feedthrough_tb", [BENCHES / "feedthrough_tb.sv", *sources, folder / f"{label}_cells.v", *models],
           libraries, image, folder / f"{label}_compile.log", 900)
    measure(label, run(["vvp", "-n", image, f"+cycles={CYCLES}", f"+seed={SEED}"], folder / f"{label}.log", 900))


def check(arguments):
    folder = Path(arguments.folder).resolve()
    sources = [need(Path(name).resolve(), "design file") for name in arguments.rtl]
    cells = set()
    for path in sources:
        cells.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", path.read_text()))
    simulate("rtl", sources, cells, folder)
    netlist = need(Path(arguments.netlist).resolve(), "netlist")
    simulate("netlist", [netlist], cell_types(netlist.read_text()), folder)
    return f"latency {LATENCY} cycles on all {WIDTH} bits (rtl, final netlist)"


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    main("feedthrough-sim", lambda: check(parser.parse_args()))
