#!/usr/bin/env python3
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


def read_latencies(path):
    """{(port, corner, kind): [(late ps, pin)]} from a latency report."""
    found = defaultdict(list)
    missing = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6 or fields[2] not in ("register", "macro", "other"):
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        port, corner, kind, pin, late, early = fields
        if late == "none" or early == "none":
            missing.append(f"{pin} at {corner}")
            continue
        found[(port, corner, kind)].append((float(late), pin))
    return found, missing


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: skew.py SETTINGS... -- LATENCY_REPORT...")
    split = sys.argv.index("--")
    settings = read_settings(sys.argv[1:split])
    reports = sys.argv[split + 1:]
    skew_max = float(settings["CTS_SKEW_MAX_PS"])
    lead = float(settings["CTS_MACRO_LEAD_PS"])
    failures = []
    lines = []
    for path in reports:
        try:
            found, missing = read_latencies(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if missing:
            failures.append(f"{path}: {len(missing)} sinks without a clock arrival, e.g. {missing[:3]}")
        others = sorted({pin for (port, corner, kind), items in found.items() if kind == "other" for _, pin in items})
        if others:
            failures.append(f"{path}: {len(others)} clock sinks are neither registers nor macros, e.g. {others[:3]}")
        corners = sorted({corner for _, corner, _ in found})
        if not corners:
            failures.append(f"{path}: no clock sinks")
        for corner in corners:
            registers = found.get(("clk", corner, "register"), [])
            macros = found.get(("clk", corner, "macro"), [])
            control = found.get(("axil_clk", corner, "register"), [])
            if not registers or not control:
                failures.append(f"{path}: {corner} lacks clk or axil_clk registers")
                continue
            times = [late for late, _ in registers]
            mean = sum(times) / len(times)
            skew = max(times) - min(times)
            lines.append(f"{corner}: core skew {skew:.1f} ps over {len(times)} registers "
                         f"({min(registers)[1]} {min(times):.1f} ps to {max(registers)[1]} {max(times):.1f} ps), "
                         f"mean {mean:.1f} ps")
            if skew > skew_max:
                failures.append(f"{corner}: core skew {skew:.1f} ps exceeds {skew_max:.0f} ps")
            if macros:
                offsets = [late - mean for late, _ in macros]
                every = times + [late for late, _ in macros]
                spread = max(every) - min(every)
                lines.append(f"{corner}: macros {min(offsets):+.1f} to {max(offsets):+.1f} ps from the register mean "
                             f"({len(macros)} clock pins), spread with macros {spread:.1f} ps")
                lines.append(f"{corner}: macro window {-lead:.0f} to 0 ps from the register mean")
                early = [pin for late, pin in macros if late - mean < -lead]
                if early:
                    failures.append(f"{corner}: {len(early)} macro clock pins more than {lead:.0f} ps ahead, e.g. {early[:2]}")
                late_pins = [f"{pin} {late - mean:+.1f} ps" for late, pin in macros if late > mean]
                if late_pins:
                    failures.append(f"{corner}: {len(late_pins)} macro clock pins after the register mean, e.g. {late_pins[:2]}")
                if spread > skew_max:
                    failures.append(f"{corner}: spread with macros {spread:.1f} ps exceeds {skew_max:.0f} ps")
            else:
                failures.append(f"{corner}: no macro clock pins on the clk tree")
            control_times = [late for late, _ in control]
            offset = sum(control_times) / len(control_times) - mean
            lines.append(f"{corner}: axil_clk mean {offset:+.1f} ps from the clk mean")
            if abs(offset) >= float(settings["CTS_DOMAIN_OFFSET_MAX_PS"]):
                failures.append(f"{corner}: axil_clk mean {offset:+.1f} ps from the clk mean")
    for line in lines:
        print(line)
    for line in failures:
        print(f"FAIL  {line}")
    print(f"clock skew: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
