#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from simulation import BENCHES, Failure, cell_models, cell_types, icarus, macro_models, main, need, run

LANE_PORTS = [f"mem_{port}{lane}" for lane in range(4) for port in ("row", "col")]

# handshakes and responses, which must be 0 or 1 in every judged cycle
CONTROL = ["s_query_tready", "m_path_tvalid",
           "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
           "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"]
CONTROL += [f"{port}_{name}" for port in LANE_PORTS for name in ("req_valid", "rsp_ready")]

# outputs without a valid, defined once their inputs are
PLAIN = ["ft_out", "scan_out"]

# payloads, which may be unknown only while their valid is low
PAYLOAD = {"m_path_tdata": "m_path_tvalid", "m_path_tkeep": "m_path_tvalid", "m_path_tlast": "m_path_tvalid",
           "s_axil_rdata": "s_axil_rvalid"}
PAYLOAD.update({f"{port}_{name}": f"{port}_req_valid" for port in LANE_PORTS for name in ("req_tag", "req_addr")})


def judge(label, log):
    values = {}
    for line in log.splitlines():
        sample = re.match(r"^out (\d+) (\w+) ([01xzXZ]+)$", line)
        if sample:
            values.setdefault(sample.group(2), []).append(sample.group(3).lower())
    if "reset done" not in log or not values:
        raise Failure(f"{label}: the run did not finish")
    unknown_outputs = sorted(set(values) - set(CONTROL) - set(PLAIN) - set(PAYLOAD))
    if unknown_outputs:
        raise Failure(f"{label}: outputs with no rule: {' '.join(unknown_outputs)}")
    cycles = len(values["s_query_tready"])
    failures = []
    for name in CONTROL + PLAIN:
        samples = values.get(name)
        if samples is None or len(samples) != cycles:
            failures.append(name)
            print(f"{label} {name}: not sampled, fail")
            continue
        unknown = sum(1 for value in samples if set(value) - set("01"))
        verdict = "fail" if unknown else "pass"
        print(f"{label} {name}: X or Z in {unknown} of {cycles} cycles, {verdict}")
        if unknown:
            failures.append(name)
    for name, valid in PAYLOAD.items():
        samples = values.get(name)
        if samples is None or len(samples) != cycles:
            failures.append(name)
            print(f"{label} {name}: not sampled, fail")
            continue
        unknown = [cycle for cycle, value in enumerate(samples) if set(value) - set("01")]
        exposed = [cycle for cycle in unknown if values[valid][cycle] != "0"]
        verdict = "fail" if exposed else "pass"
        print(f"{label} {name}: X or Z in {len(unknown)} of {cycles} cycles, "
              f"{len(exposed)} of them with {valid} not low, {verdict}")
        if exposed:
            failures.append(name)
    if failures:
        raise Failure(f"{label}: {len(failures)} outputs unknown after reset, e.g. {failures[0]}")
    return cycles


def simulate(label, sources, cells, folder):
    models, _ = macro_models()
    _, libraries = cell_models(cells, folder / f"{label}_cells.v")
    image = folder / f"{label}.vvp"
    icarus("reset_tb", [BENCHES / "reset_tb.sv", *sources, folder / f"{label}_cells.v", *models], libraries,
           image, folder / f"{label}_compile.log", 900)
    return judge(label, run(["vvp", "-n", image], folder / f"{label}.log", 900))


def check(arguments):
    folder = Path(arguments.folder).resolve()
    sources = [need(Path(name).resolve(), "design file") for name in arguments.rtl]
    cells = set()
    for path in sources:
        cells.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", path.read_text()))
    cycles = simulate("rtl", sources, cells, folder)
    runs = "rtl"
    if arguments.netlist:
        netlist = need(Path(arguments.netlist).resolve(), "netlist")
        simulate("netlist", [netlist], cell_types(netlist.read_text()), folder)
        runs += ", synthesized netlist"
    return (f"{len(CONTROL) + len(PLAIN)} outputs defined and {len(PAYLOAD)} payloads unknown only while "
            f"their valid is low, {cycles} cycles after release ({runs})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist")
    main("reset-sim", lambda: check(parser.parse_args()))
