#!/usr/bin/env python3
import json
import re
import sys


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: slvt.py FACTS_JSON SETTINGS...")
    facts = json.load(open(sys.argv[1]))
    limit = float(read_settings(sys.argv[2:])["PLACE_SLVT_SHARE_MAX"])
    cells = [inst for inst in facts["instances"] if not inst["block"] and not inst["physical"]]
    slvt = [inst for inst in cells if inst["master"].endswith("_ASAP7_75t_SL")]
    if not cells:
        print("FAIL  no standard cells found")
        sys.exit(1)
    share = len(slvt) / len(cells)
    passed = share <= limit
    print(f"{'pass' if passed else 'FAIL'}  SLVT share at {facts['stage']}: {100 * share:.2f}% "
          f"({len(slvt)} of {len(cells)} cells, fill and taps aside), at most {100 * limit:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
