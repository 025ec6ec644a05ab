#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

from simulation import BENCHES, Failure, cell_models, cell_types, icarus, macro_models, main, need, run

WINDOW = 128
MARGIN = 32
SEED = 20521


def chain_report(path):
    lengths = {}
    lockups = None
    for line in need(path, "chain report").read_text().splitlines():
        chain = re.match(r"^chain\s+(\d+):\s+(\d+) flops, (\d+) of them on axil_clk$", line)
        latches = re.match(r"^lockup latches (\d+)$", line)
        if chain:
            lengths[int(chain.group(1))] = int(chain.group(2))
        elif latches:
            lockups = int(latches.group(1))
        elif line.strip():
            raise Failure(f"unparsed line in {path}: {line.strip()}")
    if lockups is None:
        raise Failure(f"{path} has no lockup latch count")
    return lengths, lockups


def measure(taken, seen):
    cycles = len(seen)
    for length in range(cycles - WINDOW + 1):
        for inverted in (False, True):
            if all(seen[cycle] in "01" and (seen[cycle] != taken[cycle - length]) == inverted
                   for cycle in range(length, cycles)):
                return length, inverted
    return None


def check(netlist, report, folder):
    chains = int(os.environ.get("SCAN_CHAINS", "0"))
    if chains <= 0:
        raise Failure("SCAN_CHAINS is not set")
    lengths, lockups = chain_report(report)
    if sorted(lengths) != list(range(chains)):
        raise Failure(f"the chain report lists chains {sorted(lengths)}, not 0 to {chains - 1}")
    text = need(netlist, "netlist").read_text()

    # cell models
    count = cell_types(text)
    wrapped, libraries = cell_models(count, folder / "cells.v")
    macros, _ = macro_models()
    for family in ("SDFH", "ICG", "DLL"):
        used = sum(number for cell, number in count.items() if cell.startswith(family))
        print(f"{family}: {used} instances, {len([cell for cell in wrapped if cell.startswith(family)])} types modelled")
    print(f"cell models: {len(wrapped)} L and SL types wrapped around the kit's RVT models, {len(macros)} macro models")
    scan_flops = sum(number for cell, number in count.items() if cell.startswith("SDFH"))
    if scan_flops != sum(lengths.values()):
        raise Failure(f"the netlist has {scan_flops} scan flops and the chain report {sum(lengths.values())}")
    latches = sum(number for cell, number in count.items() if cell.startswith("DLL"))
    if latches != lockups:
        raise Failure(f"the netlist has {latches} DLL latches and the chain report {lockups} lockup latches")

    # compile and shift
    image = folder / "scan.vvp"
    icarus("scan_tb", [BENCHES / "scan_tb.sv", netlist, folder / "cells.v", *macros], libraries,
           image, folder / "compile.log", 900)
    cycles = max(lengths.values()) + MARGIN + WINDOW
    log = run(["vvp", "-n", image, f"+cycles={cycles}", f"+seed={SEED}"], folder / "shift.log", 1800)
    taken = []
    seen = []
    for line in log.splitlines():
        shift = re.match(r"^shift (\d+) ([01xz]{%d}) ([01xz]{%d})$" % (chains, chains), line)
        if shift:
            if int(shift.group(1)) != len(taken):
                raise Failure(f"shift line out of order: {line}")
            taken.append(shift.group(2)[::-1])
            seen.append(shift.group(3)[::-1])
    if len(taken) != cycles or "shift done" not in log:
        raise Failure(f"the run printed {len(taken)} of {cycles} cycles")
    if any(set(bits) - set("01") for bits in taken):
        raise Failure("a scan input was not driven")

    # length and polarity of every chain
    failures = 0
    for chain in range(chains):
        expected = lengths[chain]
        result = measure([bits[chain] for bits in taken], [bits[chain] for bits in seen])
        if result is None:
            unknown = sum(1 for bits in seen[expected:] if bits[chain] not in "01")
            print(f"chain {chain:2d}: {expected} flops, no length matches the pattern "
                  f"({unknown} X or Z bits after cycle {expected}), fail")
            failures += 1
            continue
        length, inverted = result
        good = length == expected and inverted == bool(expected % 2)
        polarity = "inverted" if inverted else "true"
        print(f"chain {chain:2d}: {expected} flops, measured {length} cycles, {polarity}, {'pass' if good else 'fail'}")
        failures += not good
    if failures:
        raise Failure(f"{failures} of {chains} chains")
    return f"{chains} chains, {sum(lengths.values())} flops, {cycles} shift cycles"


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scan_sim.py NETLIST CHAIN_REPORT FOLDER")
    netlist, report, folder = sys.argv[1:]
    main("scan-sim", lambda: check(Path(netlist).resolve(), Path(report).resolve(), Path(folder).resolve()))
