#!/usr/bin/env python3
"""Own check of the ECO stage on the routed database.

Passes only when the ECO's nets were routed (no fall-back to the routed
database without the change), the router left no violation and no antenna
violation, and the timing and the clock slew after the change were read at
every corner of the settings. It does not judge slack or slew: sign-off
does.

usage: eco.py SETTINGS... -- REPORTS_DIR
"""
import re
import sys
from pathlib import Path

ROUTED = re.compile(
    r"^nets routed: (\d+), (\d+) of them for pins without access point; "
    r"router's violations after the change: (\d+), (\d+) antenna violations$")
AFTER = re.compile(
    r"^after the change\s+(\S+)\s+setup wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps\s+"
    r"hold wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps$")
SLEW = re.compile(r"^pins over their slew limit at some corner: (\d+)$")
CLOCK = re.compile(r"^clock slew at (\S+): (\d+) of (\d+) clock pins over ([\d.]+) ps, "
                   r"worst (-?[\d.]+) ps at (\S+)$")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    if "--" not in sys.argv or len(sys.argv) != sys.argv.index("--") + 2:
        sys.exit("usage: eco.py SETTINGS... -- REPORTS_DIR")
    split = sys.argv.index("--")
    settings = read_settings(sys.argv[1:split])
    reports = Path(sys.argv[split + 1])
    corners = settings["STA_CORNERS"].split()
    failures = []

    failed = reports / "eco_route_failed.txt"
    if failed.exists():
        failures.append("the ECO's route did not finish, and the final database "
                        "is the routed one without the change: "
                        + " ".join(failed.read_text().split()))

    summary = reports / "eco_summary.txt"
    routed = None
    if not summary.exists():
        failures.append(f"{summary}: missing")
    else:
        for line in summary.read_text().splitlines():
            match = ROUTED.match(line.strip())
            if match:
                routed = [int(group) for group in match.groups()]
        if routed is None:
            failures.append(f"{summary}: no line of the ECO's route")
        else:
            nets, access, violations, antennas = routed
            print(f"ECO route: {nets} nets routed, {access} of them for pins without access point")
            if violations:
                failures.append(f"the router left {violations} violations after the change")
            if antennas:
                failures.append(f"{antennas} antenna violations after the change")

    after = reports / "eco_after.txt"
    seen = {}
    slew = None
    clock = None
    if not after.exists():
        failures.append(f"{after}: missing")
    else:
        for number, line in enumerate(after.read_text().splitlines(), 1):
            if not line.strip():
                continue
            match = AFTER.match(line.strip())
            if match:
                seen[match.group(1)] = [float(value) for value in match.groups()[1:]]
                continue
            match = SLEW.match(line.strip())
            if match:
                slew = int(match.group(1))
                continue
            match = CLOCK.match(line.strip())
            if match:
                clock = match.groups()
                continue
            failures.append(f"{after}:{number}: unparsed line: {line.strip()}")
        for corner in corners:
            if corner not in seen:
                failures.append(f"{after}: no timing after the change at {corner}")
            else:
                setup, setup_tns, hold, hold_tns = seen[corner]
                print(f"after the change at {corner}: setup {setup:.1f} ps (tns {setup_tns:.1f}), "
                      f"hold {hold:.1f} ps (tns {hold_tns:.1f})")
        if slew is None:
            failures.append(f"{after}: no count of slew misses")
        else:
            print(f"pins over their slew limit after the change: {slew}")
        if clock is None:
            failures.append(f"{after}: no clock slew after the change")
        else:
            corner, over, pins, limit, worst, pin = clock
            print(f"clock slew after the change at {corner}: {over} of {pins} clock pins over {limit} ps, "
                  f"worst {worst} ps at {pin}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("PASS  the ECO's nets routed without violation, timing read at " + ", ".join(corners)
          + f", clock slew read at {clock[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
