#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

LEGAL_ORIENTS = {"R0", "MX", "MY", "R180"}


def sections(text):
    found = defaultdict(list)
    current = None
    for line in text.splitlines():
        match = re.match(r"^=== (.+)$", line)
        if match:
            current = match.group(1)
            found[current]
            continue
        if current is not None:
            found[current].append(line)
    return found


def noise(line):
    return not line.strip() or line.startswith("[INFO") or "STA-1212" in line


def judge_mode(path, failures, notes):
    text = open(path).read()
    parts = sections(text)
    modes = [key.split()[1] for key in parts if key.startswith("sdc ")]
    if len(modes) != 1:
        failures.append(f"{path}: no single mode was read")
        return parts
    mode = modes[0]
    for key in (f"sdc {mode}", f"check_setup {mode}", f"end {mode}", "done"):
        if key not in parts:
            failures.append(f"{mode}: the log has no '{key}' section, so the session did not finish")
    for line in parts.get(f"sdc {mode}", []):
        if re.search(r"warning|error", line, re.IGNORECASE):
            failures.append(f"{mode} sdc: {line.strip()}")
    for line in parts.get(f"check_setup {mode}", []):
        if not noise(line):
            failures.append(f"{mode} check_setup: {line.strip()}")
    notes.append(f"{mode}: sdc warnings and check_setup (unconstrained endpoints, unclocked registers, loops) judged")
    return parts


def judge_layout(parts, failures, notes):
    macros = []
    core = grid = None
    for line in parts.get("macros", []):
        fields = line.split()
        if fields and fields[0] == "macro":
            name, status, orient = fields[1:4]
            macros.append((name, status, orient, [int(v) for v in fields[4:8]]))
        elif fields and fields[0] == "core":
            core = [int(v) for v in fields[1:5]]
        elif fields and fields[0] == "grid":
            grid = int(fields[1])
    if core is None or grid is None or not macros:
        failures.append("macros: the log lists no macros, core or manufacturing grid")
    else:
        for name, status, orient, box in macros:
            if status not in ("FIRM", "FIXED", "LOCKED", "COVER"):
                failures.append(f"macro {name} is {status}, not fixed in place")
            if orient not in LEGAL_ORIENTS:
                failures.append(f"macro {name} has orientation {orient}")
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                failures.append(f"macro {name} at {box} leaves the core {core}")
            if grid and any(v % grid for v in box):
                failures.append(f"macro {name} at {box} is off the {grid} dbu manufacturing grid")
        for i, (name, _, _, a) in enumerate(macros):
            for other, _, _, b in macros[i + 1:]:
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    failures.append(f"macros {name} and {other} overlap")
        notes.append(f"{len(macros)} macros judged for status, orientation, core, grid and overlap")

    supplies = 0
    for line in parts.get("supplies", []):
        fields = line.split()
        if not fields or fields[0] != "supply":
            continue
        supplies += 1
        inst, pin, kind, net, net_type = fields[1:6]
        if net == "none":
            failures.append(f"supply pin {inst}/{pin} is unconnected")
        elif net_type != kind:
            failures.append(f"supply pin {inst}/{pin} ({kind}) is on {net}, a {net_type} net")
    if not supplies:
        failures.append("supplies: the log lists no supply pins")
    else:
        notes.append(f"{supplies} supply pins judged")
    for net in ("VDD", "VSS"):
        key = f"grid {net}"
        if key not in parts:
            failures.append(f"{net}: check_power_grid did not run")
            continue
        for line in parts[key]:
            if re.search(r"warning|error", line, re.IGNORECASE):
                failures.append(f"{net} grid: {line.strip()}")
        notes.append(f"{net}: check_power_grid judged")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: constraints.py LOG...")
    failures = []
    notes = []
    layout = None
    for path in sys.argv[1:]:
        try:
            parts = judge_mode(path, failures, notes)
        except OSError as error:
            failures.append(f"{path}: {error}")
            continue
        if layout is None and "macros" in parts:
            layout = parts
    if layout is None:
        failures.append("no log holds the macro and supply sections")
    else:
        judge_layout(layout, failures, notes)
    for note in notes:
        print(f"pass  {note}")
    shown = defaultdict(int)
    for failure in failures:
        kind = re.sub(r"[^a-z ].*", "", failure.split(":")[0].split(" ")[0] + " " + failure.split(" ")[1])
        shown[kind] += 1
        if shown[kind] <= 10:
            print(f"FAIL  {failure}")
    for kind, number in shown.items():
        if number > 10:
            print(f"FAIL  ... {number - 10} more of '{kind}'")
    print(f"constraints, macros and supplies: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
