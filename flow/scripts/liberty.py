#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# write_timing_model leaves the SDC's derates out of every arc and gives an
# output only its late delay. Each arc is therefore set to the block's own
# derated timing at the SDC's load, and every output gets a second clock to
# output arc with its early delay, so that the top takes the later arc for
# setup and the earlier one for hold. The top must not derate the view again.
# OpenSTA keeps only one of two arcs with the same pins, type and condition,
# so the two carry opposite conditions on the clock pin, which is never
# constant.
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = ("rising_edge", "falling_edge")
ROUNDING_PS = 0.01
# largest change of a setup, hold or late arc that is still the derates' share
SHIFT_MAX_PS = 60.0


def read_liberty(path):
    """Lines of the file and, per pin, its timing groups with their tables and its attributes."""
    lines = open(path).read().split("\n")
    pins = defaultdict(list)
    attributes = defaultdict(dict)
    stack = []
    pin = None
    timing = None
    table = None
    for number, line in enumerate(lines):
        text = line.strip()
        opening = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if opening:
            group, argument = opening.groups()
            stack.append(group)
            if group == "pin":
                pin = argument
            elif group == "timing" and pin is not None:
                timing = {"related_pin": None, "timing_type": None, "tables": {}, "start": number, "end": None}
                pins[pin].append(timing)
            elif timing is not None and len(stack) >= 2 and stack[-2] == "timing":
                table = {"template": argument, "index_1": None, "values": None, "line": None}
                timing["tables"][group] = table
            continue
        if text == "}":
            if not stack:
                raise ValueError(f"{path}:{number + 1}: unbalanced brace")
            group = stack.pop()
            if group == "pin":
                pin = None
            elif group == "timing" and timing is not None:
                timing["end"] = number
                timing = None
            elif table is not None and stack and stack[-1] == "timing":
                table = None
            continue
        simple = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$', text)
        if simple:
            if timing is not None and table is None and simple.group(1) in ("related_pin", "timing_type"):
                timing[simple.group(1)] = simple.group(2)
            elif pin is not None and timing is None:
                attributes[pin][simple.group(1)] = simple.group(2)
            continue
        complex_attribute = re.match(r'^(\w+)\s*\((.*)\)\s*;$', text)
        if complex_attribute:
            name, argument = complex_attribute.groups()
            if table is not None and name in ("index_1", "values"):
                table[name] = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", argument)]
                if name == "values":
                    table["line"] = number
            continue
        if text == "" or text.startswith(("/*", "*")):
            continue
        raise ValueError(f"{path}:{number + 1}: unparsed line: {text}")
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return lines, pins, attributes


def read_port_timing(path, area_needed=True):
    """Clock periods, outline area, constant or untimed ports, and {(port, edge, analysis): fields}."""
    periods = {}
    area = None
    quiet = {}
    timing = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "clock" and len(fields) >= 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "area" and len(fields) == 2:
            area = float(fields[1])
        elif len(fields) == 2 and fields[1] in ("constant", "untimed"):
            quiet[fields[0]] = fields[1]
        elif len(fields) == 10:
            port, direction, edge, analysis, clock = fields[:5]
            arrival, required, slack = (float(value) for value in fields[5:8])
            timing[(port, edge, analysis)] = {"direction": direction, "clock": clock, "arrival": arrival,
                                              "required": required, "slack": slack,
                                              "exception": fields[8] == "1", "load": float(fields[9])}
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not periods or not timing or (area_needed and area is None):
        raise ValueError(f"{path}: no clocks, no outline area or no port timing")
    return periods, area, quiet, timing


def read_uncertainty(path):
    """Setup and hold uncertainty per clock, from an SDC as write_sdc gives it."""
    uncertainty = defaultdict(lambda: {"setup": 0.0, "hold": 0.0})
    found = 0
    for line in open(path):
        match = re.match(r"^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?([\d.]+)\s+(.*)$", line.strip())
        if match:
            kinds = [match.group(1)] if match.group(1) else ["setup", "hold"]
            for clock in re.findall(r"[A-Za-z_][\w\[\]]*", match.group(3).replace("get_clocks", "")):
                for kind in kinds:
                    uncertainty[clock][kind] = float(match.group(2))
                    found += 1
    if not found:
        raise ValueError(f"{path}: no clock uncertainty")
    return uncertainty


def requirement(timing, periods, uncertainty, port, kind, edge):
    """The block's setup or hold time at a port against its clock pin, less the clock uncertainty."""
    entry = timing.get((port, edge, "max" if kind == "setup" else "min"))
    if entry is None or entry["direction"] != "input" or entry["exception"]:
        return None
    margin = uncertainty[entry["clock"]][kind]
    if kind == "setup":
        return periods[entry["clock"]] - (entry["required"] + margin)
    return entry["required"] - margin


def lookup(table, load):
    index, values = table["index_1"], table["values"]
    if len(values) == 1:
        return values[0]
    if not index or len(index) != len(values):
        raise ValueError(f"a delay table with {len(values)} values has no matching index")
    below = max([i for i in range(len(index) - 1) if index[i] <= load] or [0])
    low, high = index[below], index[below + 1]
    return values[below] + (values[below + 1] - values[below]) * (load - low) / (high - low)


def values_line(line, values):
    indent = line[:len(line) - len(line.lstrip())]
    return f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'


def write(raw_path, timing_path, sdc_path, out_path, corner):
    lines, pins, attributes = read_liberty(raw_path)
    periods, area, quiet, timing = read_port_timing(timing_path)
    uncertainty = read_uncertainty(sdc_path)
    shifts = defaultdict(list)
    conditions = {}
    early_groups = {}
    for pin, groups in pins.items():
        for group in groups:
            kind = CHECKS.get(group["timing_type"])
            if kind is not None:
                for table_name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    table = group["tables"].get(table_name)
                    value = requirement(timing, periods, uncertainty, pin, kind, edge)
                    if table is None or value is None:
                        continue
                    if len(table["values"]) != 1:
                        raise ValueError(f"{pin}: the {kind} arc is a table, not a single value")
                    shift = value - table["values"][0]
                    if abs(shift) > SHIFT_MAX_PS:
                        raise ValueError(f"{pin} {edge}: the block's {kind} time is {value:.2f} ps and the "
                                         f"model's {table['values'][0]:.2f} ps, too far apart to be one check")
                    shifts[kind].append(shift)
                    lines[table["line"]] = values_line(lines[table["line"]], [value])
            elif group["timing_type"] in DELAYS:
                # the top loads the view's pin with its own capacitance as well
                capacitance = float(attributes[pin].get("capacitance", 0))
                early = lines[group["start"]:group["end"] + 1]
                changed = False
                for table_name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    table = group["tables"].get(table_name)
                    late_entry = timing.get((pin, edge, "max"))
                    early_entry = timing.get((pin, edge, "min"))
                    if table is None or late_entry is None or early_entry is None or late_entry["exception"]:
                        continue
                    at_load = lookup(table, late_entry["load"] + capacitance)
                    shift = late_entry["arrival"] - at_load
                    if abs(shift) > SHIFT_MAX_PS:
                        raise ValueError(f"{pin} {edge}: the block's late arrival is {late_entry['arrival']:.2f} ps "
                                         f"and the model's {at_load:.2f} ps, too far apart to be one path")
                    shifts["late"].append(shift)
                    lines[table["line"]] = values_line(lines[table["line"]],
                                                       [value + shift for value in table["values"]])
                    shift = early_entry["arrival"] - at_load
                    shifts["early"].append(shift)
                    offset = table["line"] - group["start"]
                    early[offset] = values_line(early[offset], [value + shift for value in table["values"]])
                    changed = True
                if changed:
                    indent = lines[group["start"]][:len(lines[group["start"]]) - len(lines[group["start"]].lstrip())]
                    conditions[group["start"]] = f'{indent}  when : "{group["related_pin"]}";'
                    early.insert(1, f'{indent}  when : "!{group["related_pin"]}";')
                    early_groups[group["end"]] = early

    output = []
    for number, line in enumerate(lines):
        if re.match(r"^\s*comment\s*:", line):
            line = (f'  comment : "{corner} view with the derated block timing, setup and hold less clock '
                    f'uncertainty, late and early clock to output arcs";')
        elif re.match(r"^\s*area\s*:", line):
            line = f"{line[:len(line) - len(line.lstrip())]}area : {area:.4f};"
        output.append(line)
        if number in conditions:
            output.append(conditions[number])
        output += early_groups.get(number, [])
    with open(out_path, "w") as out:
        out.write("\n".join(output))
    for kind, found in shifts.items():
        print(f"{kind}: {len(found)} values moved by {min(found):+.2f} to {max(found):+.2f} ps")


def view_figures(timing, periods, uncertainty, block):
    """{(port, kind, edge): ps} of setup and hold times and clock to output arrivals."""
    figures = {}
    for (port, edge, analysis), entry in timing.items():
        if entry["exception"]:
            continue
        if entry["direction"] == "input":
            kind = "setup" if analysis == "max" else "hold"
            margin = uncertainty[entry["clock"]][kind] if block else 0.0
            if kind == "setup":
                figures[(port, kind, edge)] = periods[entry["clock"]] - (entry["required"] + margin)
            else:
                figures[(port, kind, edge)] = entry["required"] - margin
        else:
            kind = "clock to output, late" if analysis == "max" else "clock to output, early"
            figures[(port, kind, edge)] = entry["arrival"]
    return figures


def compare(block_path, top_path, sdc_path, report_path, corner, raw_top_path=None):
    periods, _, quiet, timing = read_port_timing(block_path)
    uncertainty = read_uncertainty(sdc_path)
    block = view_figures(timing, periods, uncertainty, True)
    exceptions = sorted({port for (port, edge, analysis), entry in timing.items() if entry["exception"]})
    kinds = ("setup", "hold", "clock to output, late", "clock to output, early")
    sources = [("view", top_path)] + ([("write_timing_model alone", raw_top_path)] if raw_top_path else [])

    rows = []
    hiding = {}
    hidden = []
    missing = []
    extra = []
    for label, path in sources:
        top_periods, _, _, top_timing = read_port_timing(path, area_needed=False)
        seen = view_figures({key: entry for key, entry in top_timing.items() if key[0] not in exceptions},
                            top_periods, uncertainty, False)
        differences = defaultdict(list)
        hiding[label] = 0
        for key, wanted in sorted(block.items()):
            port, kind, edge = key
            if key not in seen:
                if label == "view":
                    missing.append(f"{port} {edge}: the block times its {kind}, the view does not")
                continue
            difference = seen[key] - wanted
            differences[kind].append((difference, port, edge))
            # a hold time too short, or an early arrival too late, hides hold time at the top
            if (kind == "hold" and difference < -ROUNDING_PS) or (kind.endswith("early") and difference > ROUNDING_PS):
                hiding[label] += 1
                if label == "view":
                    hidden.append(f"{port} {edge}: {kind} {seen[key]:.2f} ps in the view, {wanted:.2f} ps "
                                  f"in the block")
        if label == "view":
            extra = sorted({key[0] for key in seen if key not in block})
        for kind in kinds:
            found = differences.get(kind, [])
            rows.append((label, kind, len(found), max(found, key=lambda item: abs(item[0])) if found else None))

    misses = sorted((entry["slack"], port, edge) for (port, edge, analysis), entry in timing.items()
                    if analysis == "min" and entry["slack"] < 0)
    report = [f"Liberty view at {corner} against the block's own timing on its extracted wires",
              "",
              "The view is timed as the top times it, in a wrapper with propagated clocks, zero port delays",
              "and the SDC's output loads. Differences are view minus block in ps. The block's setup and",
              "hold times are taken at the clock pin, less the SDC's clock uncertainty, which the top applies",
              "itself.",
              "",
              f"{'source':<26} {'kind':<24} {'arcs':>6} {'largest difference':>20}  port"]
    for label, kind, count, largest in rows:
        if largest is None:
            report.append(f"{label:<26} {kind:<24} {count:>6} {'-':>20}")
        else:
            report.append(f"{label:<26} {kind:<24} {count:>6} {largest[0]:>17.2f} ps  {largest[1]} {largest[2]}")
    report.append("")
    report += [f"arcs that hide hold time, {label}: {count}" for label, count in hiding.items()]
    report += ["ports under a path exception, not compared: " + (" ".join(exceptions) or "none"),
               "constant or untimed ports of the block: " + (" ".join(sorted(quiet)) or "none"),
               "ports that the view times and the block does not: " + (" ".join(extra) or "none"),
               "hold misses of the block at its ports, with the SDC's uncertainty:"]
    report += [f"  {port} {edge} {slack:.2f} ps" for slack, port, edge in misses] or ["  none"]
    report += ["hold time that the view hides:"] + ([f"  {line}" for line in hidden[:20]] or ["  none"])
    if len(hidden) > 20:
        report.append(f"  and {len(hidden) - 20} more")
    report += ["timing of the block that the view leaves out:"] + ([f"  {line}" for line in missing[:20]]
                                                                   or ["  none"])
    if len(missing) > 20:
        report.append(f"  and {len(missing) - 20} more")
    text = "\n".join(report) + "\n"
    with open(report_path, "w") as out:
        out.write(text)
    print(text, end="")
    return not hidden and not missing and not extra


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 6 and arguments[0] == "write":
        write(*arguments[1:5], corner=arguments[5])
        return
    if len(arguments) in (6, 7) and arguments[0] == "compare":
        passed = compare(*arguments[1:5], corner=arguments[5], raw_top_path=arguments[6] if len(arguments) == 7 else None)
        sys.exit(0 if passed else 1)
    sys.exit("usage: liberty.py write RAW_LIB PORT_TIMING SDC_VIEW LIB CORNER\n"
             "       liberty.py compare PORT_TIMING VIEW_PORT_TIMING SDC_VIEW REPORT CORNER [RAW_VIEW_PORT_TIMING]")


if __name__ == "__main__":
    main()
