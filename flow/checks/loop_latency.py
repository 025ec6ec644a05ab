#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from simulation import BENCHES, ROOT, Failure, design, macro_models, main, need, run

BOUND = 7
TEST = "modes"


def judge(log):
    figures = re.findall(r"^FIGURE loop_latency_cycles (\S+)\s*$", log, re.MULTILINE)
    passed = re.findall(r"^BENCH (PASS|FAIL)\b", log, re.MULTILINE)
    print(f"bench verdict: {' '.join(passed) if passed else 'none'}")
    if len(figures) != 1:
        raise Failure(f"the log holds {len(figures)} loop latency figures, not one")
    if not figures[0].isdigit():
        raise Failure(f"unparsed loop latency '{figures[0]}'")
    latency = int(figures[0])
    print(f"loop latency: {latency} cycles, bound {BOUND}")
    if passed != ["PASS"]:
        raise Failure("the bench did not pass, so its figure is not taken")
    if latency > BOUND:
        raise Failure(f"loop latency {latency} cycles exceeds {BOUND}")
    return f"loop latency {latency} cycles (bound {BOUND})"


def check(arguments):
    if arguments.log:
        return judge(need(arguments.log, "bench log").read_text())
    folder = Path(arguments.folder).resolve()
    _, files, facts = design()
    bench = facts["bench"]
    if f"+test={TEST}" not in bench["plusargs"]:
        raise Failure(f"the bench has no +test={TEST} run")
    models, _ = macro_models()
    sources = [BENCHES / "clock_gate.v", *models, *files, *[ROOT / name for name in bench["files"]]]
    for path in sources:
        need(path, "source")
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--output-split", "2000", "--output-split-cfuncs", "500",
               "--Mdir", folder / "obj", "--top-module", bench["top"], "-o", "bench", "-Itb", "-Irtl", *sources]
    run(command, folder / "build.log", 1200)
    log = run([folder / "obj" / "bench", f"+test={TEST}", "+verilator+seed+1"], folder / f"{TEST}.log", 600)
    return judge(log)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--folder")
    group.add_argument("--log")
    main("loop-latency", lambda: check(parser.parse_args()))
