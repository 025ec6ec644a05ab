#!/usr/bin/env python3
import bisect
import json
import re
import sys
from collections import defaultdict


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def is_padded(inst):
    if inst["block"] or inst["physical"]:
        return False
    return inst["master"].startswith(("SDFH", "ICG")) or inst["inputs"] >= 4


def trunk_share(facts, settings):
    layers = set(re.match(r"(M\d+)-(M\d+)", settings["CTS_TRUNK_LAYERS"]).groups())
    low, high = sorted(int(name[1:]) for name in layers)
    upper = {f"M{number}" for number in range(low, high + 1)}
    total = 0.0
    above = 0.0
    nets = 0
    for net in facts["clock_nets"].values():
        if net["sinks"]:
            continue
        nets += 1
        for layer, length in net["lengths"].items():
            total += length
            if layer in upper:
                above += length
    if total == 0:
        return False, f"no routed wire on the {nets} clock trunk nets"
    share = above / total
    minimum = float(settings["CTS_TRUNK_SHARE_MIN"])
    return share >= minimum, (f"{100 * share:.2f}% of {total:.1f} um of clock trunk wire ({nets} nets) "
                              f"on {' and '.join(sorted(upper))}, at least {100 * minimum:.0f}% needed")


def padding(facts):
    site = facts["site_width"]
    rows = defaultdict(list)
    for inst in facts["instances"]:
        if inst["block"] or inst["status"] not in ("PLACED", "FIXED", "FIRM", "LOCKED"):
            continue
        if inst["master"].startswith("FILLER"):
            continue
        rows[round(inst["box"][1], 3)].append(inst)
    padded = 0
    abutting = 0
    short = 0
    for row in rows.values():
        row.sort(key=lambda inst: inst["box"][0])
        padded += sum(1 for inst in row if is_padded(inst))
        for left, right in zip(row, row[1:]):
            gap = right["box"][0] - left["box"][2]
            if gap >= site - 0.001:
                continue
            if is_padded(left) and is_padded(right):
                abutting += 1
            elif is_padded(left) or is_padded(right):
                short += 1
    if not padded:
        return False, "no padded cells found"
    return abutting == 0 and short == 0, (f"{abutting} abutting pairs of padded cells, {short} padded cells "
                                          f"closer than one site to another cell, {padded} padded cells")


def reserved_tracks(facts, settings):
    stride = int(settings["FLOOR_RESERVED_STRIDE"])
    x1, y1, x2, y2 = facts["die"]
    hits = defaultdict(int)
    examples = []
    counts = []
    for layer in facts["reserved_layers"]:
        info = facts["tracks"][layer]
        positions = sorted(origin + index * step for origin, count, step in info["patterns"] for index in range(count))
        reserved = positions[::stride]
        half = info["width"] / 2
        horizontal = info["direction"] == "HORIZONTAL"
        held = [o["box"] for o in facts["obstructions"] if o["layer"] == layer and
                ((horizontal and o["box"][0] <= x1 and o["box"][2] >= x2) or
                 (not horizontal and o["box"][1] <= y1 and o["box"][3] >= y2))]
        counts.append(f"{len(held)} of {len(reserved)} tracks held on {layer}")
        if len(held) < len(reserved):
            hits[f"{layer} reservation"] += len(reserved) - len(held)
        for net, kind, shape_layer, box in facts["shapes"]:
            if shape_layer != layer:
                continue
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            first = bisect.bisect_left(reserved, low - half + 0.0001)
            if first < len(reserved) and reserved[first] - half < high - 0.0001:
                hits[kind] += 1
                if len(examples) < 3:
                    examples.append(f"{kind} of {net} on {layer} at {box}")
    total = sum(hits.values())
    detail = ", ".join(f"{count} {kind}" for kind, count in sorted(hits.items())) or "none"
    return total == 0, (f"{total} shapes on a reserved track ({detail}); {'; '.join(counts)}; "
                        f"{len(facts['shapes'])} shapes on {' and '.join(facts['reserved_layers'])} looked at"
                        + (f"; e.g. {'; '.join(examples)}" if examples else ""))


def trunk_estimate(facts, settings):
    """Trunk share before detailed routing, from the global-route guides and a
    wire length below M6 for each pin of the trunk."""
    upper = {"M6", "M7"}
    drop = float(settings["CTS_TRUNK_PIN_DROP_UM"])
    above = below = 0.0
    pins = nets = 0
    for net in facts["clock_nets"].values():
        if net["sinks"]:
            continue
        if not net["guide_lengths"]:
            sys.exit(f"trunk estimate: a trunk net has no global route guide")
        nets += 1
        pins += net["pins"]
        for layer, length in net["guide_lengths"].items():
            if layer in upper:
                above += length
            else:
                below += length
    total = above + below + pins * drop
    print(f"trunk estimate at {facts['stage']}: {100 * above / total:.2f}% on M6 and M7 "
          f"({nets} nets, {above:.1f} um of guides on M6 and M7, {below:.1f} um below, "
          f"{pins} pins at {drop} um each)")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--estimate":
        trunk_estimate(json.load(open(sys.argv[2])), read_settings(sys.argv[3:]))
        return
    if len(sys.argv) < 3:
        sys.exit("usage: rules.py [--estimate] FACTS_JSON SETTINGS...")
    facts = json.load(open(sys.argv[1]))
    settings = read_settings(sys.argv[2:])
    failures = 0
    for name, (passed, detail) in (("clock trunk on M6 and M7", trunk_share(facts, settings)),
                                   ("padded cells", padding(facts)),
                                   ("reserved tracks", reserved_tracks(facts, settings))):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        failures += not passed
    print(f"rule figures at {facts['stage']}: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
