#!/usr/bin/env python3
"""Writes faulty copies of the ECO stage's reports for the own check eco.py.

usage: eco_faults.py REPORTS_DIR OUT_DIR

Each fault gets a folder of its own under OUT_DIR, holding eco_summary.txt and
eco_after.txt as the stage wrote them with one fault put in:
  fallback    the route fell back to the routed database (eco_route_failed.txt)
  violations  the router left 3 violations after the change
  corner      the timing of the first corner is missing
  clock       the clock slew after the change is missing
"""
import re
import shutil
import sys
from pathlib import Path

ROUTED = re.compile(r"^nets routed: .*$", re.M)
LINE = "nets routed: 1, 0 of them for pins without access point; router's violations after the change: {}, 0 antenna violations"


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    summary = (source / "eco_summary.txt").read_text()
    after = (source / "eco_after.txt").read_text()
    for fault in ("fallback", "violations", "corner", "clock"):
        folder = out / f"eco_{fault}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        bad_summary, bad_after = summary, after
        if fault == "fallback":
            (folder / "eco_route_failed.txt").write_text("ECO route failed: fault put in by eco_faults.py\n")
        elif fault == "violations":
            if ROUTED.search(summary):
                bad_summary = ROUTED.sub(LINE.format(3), summary)
            else:
                bad_summary = summary + LINE.format(3) + "\n"
        elif fault == "corner":
            lines = after.splitlines(keepends=True)
            first = next(i for i, line in enumerate(lines) if line.startswith("after the change"))
            bad_after = "".join(lines[:first] + lines[first + 1:])
        else:
            lines = after.splitlines(keepends=True)
            bad_after = "".join(line for line in lines if not line.startswith("clock slew at "))
            if bad_after == after:
                sys.exit(f"{source / 'eco_after.txt'} has no clock slew line to take out")
        (folder / "eco_summary.txt").write_text(bad_summary)
        (folder / "eco_after.txt").write_text(bad_after)
        print(f"fault {fault}: {folder}")


if __name__ == "__main__":
    main()
