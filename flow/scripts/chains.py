# scan chains of the final database, traced from each scan_in port to its
# scan_out port; run by openroad -python
import os
import re

import odb

build = os.environ["BUILD_DIR"]
top = os.environ["DESIGN_TOP"]
chain_count = int(os.environ["SCAN_CHAINS"])

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/final.odb")
block = db.getChip().getBlock()


def name_of(master):
    return master.getName()


# instance names as the netlist gives them, without the database's escapes
def netlist_name(inst):
    return inst.getName().replace("\\[", "[").replace("\\]", "]")


def is_scan_flop(inst):
    return inst.findITerm("SI") is not None and inst.findITerm("SE") is not None


def is_latch(inst):
    return re.match(r"(DHL|DLL)", name_of(inst.getMaster())) is not None


# buffers, inverters and delay cells pass the scan data on, the inverters
# inverted
def repeater(inst):
    match = re.match(r"(BUF|HB|INV|CKINV)", name_of(inst.getMaster()))
    if not match:
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0], match.group(1) in ("INV", "CKINV")


# clock port and edge of a cell, through the clock tree's buffers, inverters
# and gates
def clock_of(inst):
    iterm = inst.findITerm("CLK")
    inverted = False
    while True:
        net = iterm.getNet()
        if net is None:
            raise SystemExit(f"{inst.getName()} has an unconnected clock")
        for bterm in net.getBTerms():
            return bterm.getName(), inverted
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            raise SystemExit(f"the clock net {net.getName()} of {inst.getName()} has {len(drivers)} drivers")
        driver = drivers[0].getInst()
        if name_of(driver.getMaster()).startswith("ICG"):
            iterm = driver.findITerm("CLK")
            continue
        passed = repeater(driver)
        if passed is None:
            raise SystemExit(f"the clock of {inst.getName()} comes from {driver.getName()}")
        iterm, output, inverts = passed
        inverted ^= inverts


# Loads that the scan data reaches through repeaters. Only scan inputs,
# lockup latches and scan_out ports continue a chain, so the functional loads
# of a flop's output are left behind.
def successors(net, inverted):
    found = []
    frontier = [(net, inverted)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst, inverted))
            elif is_latch(inst) and pin == "D":
                found.append(("lockup", inst, inverted))
            else:
                passed = repeater(inst)
                if passed is not None:
                    frontier.append((passed[1].getNet(), inverted ^ passed[2]))
    return found


def scan_output(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet(), name == "QN"
    raise SystemExit(f"{inst.getName()} has no connected output")


chains = []
visited = set()
for index in range(chain_count):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None:
        raise SystemExit(f"no port scan_in[{index}]")
    net, inverted = scan_in.getNet(), False
    cells = []
    while True:
        found = successors(net, inverted)
        if len(found) != 1:
            names = ", ".join(item[1].getName() for item in found) or "nothing"
            at = cells[-1][1].getName() if cells else scan_in.getName()
            raise SystemExit(f"chain {index}: after {at} the scan data reaches {names}")
        kind, item, inverted = found[0]
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                raise SystemExit(f"chain {index} ends at {item.getName()}")
            break
        if item.getId() in visited:
            raise SystemExit(f"chain {index} reaches {item.getName()} a second time")
        visited.add(item.getId())
        cells.append((kind, item, inverted))
        net, inverts = scan_output(item)
        inverted ^= inverts
    chains.append((index, cells, inverted))

# every scan flop on one chain
unchained = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst) and inst.getId() not in visited]
if unchained:
    raise SystemExit(f"{len(unchained)} scan flops on no chain, e.g. {unchained[0]}")

# lengths and clock domains as the stitching recorded them
recorded = {}
lockups_recorded = None
for line in open(f"{build}/reports/scan_chains.txt"):
    match = re.match(r"chain\s+(\d+):\s+(\d+) flops, (\d+) of them on (\S+)", line)
    if match:
        recorded[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    match = re.match(r"lockup latches (\d+)", line)
    if match:
        lockups_recorded = int(match.group(1))
if len(recorded) != chain_count or lockups_recorded is None:
    raise SystemExit(f"{build}/reports/scan_chains.txt does not list {chain_count} chains and the lockup latches")

lines = ["# chain lines: chain <index> scan_in <port> scan_out <port> length <flops> clocks <port>[,<port>] "
         "lockups <latches> inverted <0|1, scan_out against scan_in>; then one line per cell from scan_in: "
         "<position> flop|lockup <instance as in the netlist> <cell> <clock port> <rise|fall edge, or high|low for a latch> "
         "<0|1, inverted at the cell's scan input against scan_in>"]
mismatches = []
lockup_total = 0
for index, cells, inverted in chains:
    clocks = []
    rows = []
    flops = 0
    lockups = 0
    named = 0
    for position, (kind, inst, cell_inverted) in enumerate(cells, 1):
        clock, clock_inverted = clock_of(inst)
        if clock not in clocks:
            clocks.append(clock)
        if kind == "flop":
            flops += 1
            falling = name_of(inst.getMaster()).startswith(("SDFL", "DFFL"))
            timing = "fall" if falling != clock_inverted else "rise"
            named += clock == recorded[index][2]
        else:
            lockups += 1
            high = name_of(inst.getMaster()).startswith("DHL")
            timing = "high" if high != clock_inverted else "low"
        rows.append(f"{position} {kind} {netlist_name(inst)} {name_of(inst.getMaster())} {clock} {timing} "
                    f"{int(cell_inverted)}")
    lockup_total += lockups
    if recorded[index] != (flops, named, recorded[index][2]):
        mismatches.append(f"chain {index}: {flops} flops, {named} on {recorded[index][2]}; "
                          f"stitched with {recorded[index][0]} and {recorded[index][1]}")
    lines.append(f"chain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] length {flops} "
                 f"clocks {','.join(clocks)} lockups {lockups} inverted {int(inverted)}")
    lines += rows
if lockup_total != lockups_recorded:
    mismatches.append(f"{lockup_total} lockup latches, {lockups_recorded} stitched")
if mismatches:
    raise SystemExit("the traced chains differ from reports/scan_chains.txt:\n" + "\n".join(mismatches))

os.makedirs(f"{build}/views", exist_ok=True)
with open(f"{build}/views/{top}_chains.txt", "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{len(chains)} chains, {len(visited) - lockup_total} flops, {lockup_total} lockup latches")
