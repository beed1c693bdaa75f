# ============================================================================
# scan_stitch.py : scan chains by location after global placement
# ============================================================================

import os
import re

import odb
from odb_common import build_path, bus_key, open_design

design, block = open_design(build_path("4_2_spares.odb"))
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

# Chains by clock, for example "clk:0,1,2,3 reg_clk:4"
domains = {}
for entry in os.environ["SCAN_DOMAINS"].split():
    clock, chains = entry.split(":")
    domains[clock] = [int(chain) for chain in chains.split(",")]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    raise RuntimeError("no scan flops to stitch")
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        raise RuntimeError(f"{inst.getName()} is already stitched")


def clock_root(inst):
    """The clock port behind a flop, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if name.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", name):
            net = [i for i in driver.getITerms() if i.isInputSignal()][0].getNet()
        else:
            return None
    return None


by_clock = {clock: [] for clock in domains}
for inst in flops:
    root = clock_root(inst)
    if root not in by_clock:
        raise RuntimeError(f"{inst.getName()} is clocked from {root}, which has no chain")
    by_clock[root].append(inst)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
# A clock's flops are cut into vertical strips of equal count, one strip a
# chain, west to east. Each strip is walked in lanes about 5 um wide, up one
# lane and down the next; an even number of lanes ends every chain at the
# south, where the scan ports are.
lane_target = 5 * dbu
ordered = {}
for clock, chains in domains.items():
    members = sorted(by_clock[clock], key=lambda inst: (centre(inst)[0], centre(inst)[1], inst.getName()))
    size, extra = divmod(len(members), len(chains))
    start = 0
    for position, chain in enumerate(chains):
        end = start + size + (1 if position < extra else 0)
        strip = members[start:end]
        start = end
        if not strip:
            ordered[chain] = []
            continue
        west = centre(strip[0])[0]
        east = centre(strip[-1])[0]
        lanes = max(2, round((east - west) / lane_target))
        lanes += lanes % 2
        width = (east - west) / lanes + 1
        order = []
        for lane in range(lanes):
            in_lane = [inst for inst in strip if int((centre(inst)[0] - west) / width) == lane]
            in_lane.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]), reverse=bool(lane % 2))
            order.extend(in_lane)
        ordered[chain] = order

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts the shifted data. Where scan_in
# already feeds a partition's chain, this level's flops are put between the
# port and the partition. Otherwise the chain ends on the buffer that drives
# scan_out, whose input moves from the RTL's tie to the last flop.
def port(name):
    term = block.findBTerm(name)
    if term is None:
        raise RuntimeError(f"no port {name}")
    return term


def port_driver_buffer(term):
    """The buffer that drives an output port, made if a tie drives it."""
    net = term.getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    for iterm in drivers:
        if iterm.getMTerm().getMaster().getName().startswith("BUF"):
            return iterm.getInst()
    for iterm in drivers:
        iterm.disconnect()
    buffer = odb.dbInst.create(block, masters[os.environ["MIN_BUF"].split()[0]],
                               f"scan_out_buffer_{bus_key(term.getName())[1]}")
    buffer.findITerm("Y").connect(net)
    x, y = term.getBPins()[0].getBBox().xMin(), term.getBPins()[0].getBBox().yMin()
    buffer.setLocation(x, y + dbu)
    buffer.setPlacementStatus("PLACED")
    return buffer


report = []
for chain in sorted(ordered):
    order = ordered[chain]
    source = port(f"scan_in[{chain}]")
    head = source.getNet()
    if head is None:
        head = odb.dbNet.create(block, f"scan_in_{chain}")
        source.connect(head)
    onward = [iterm for iterm in head.getITerms() if iterm.isInputSignal()]

    previous = head
    for inst in order:
        inst.findITerm("SI").connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"{inst.getName()}_scan_q")
            inst.findITerm("QN").connect(previous)

    if onward:
        if order:
            for iterm in onward:
                iterm.disconnect()
                iterm.connect(previous)
        tail = "the former loads of the port, " + ", ".join(iterm.getInst().getName() for iterm in onward)
    else:
        buffer = port_driver_buffer(port(f"scan_out[{chain}]"))
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(previous)
        tail = f"scan_out[{chain}]"

    points = [centre(inst) for inst in order]
    length = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
    report.append(f"chain {chain}  flops {len(order):6d}  wire {length / dbu:9.1f} um  to {tail}")

# Tie cells left without loads go.
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
        if net is None or len(net.getITerms()) + len(net.getBTerms()) <= 1:
            odb.dbInst.destroy(inst)
            if net is not None:
                odb.dbNet.destroy(net)

# Port buffers made here join the supplies by the stored rules.
block.globalConnect(False, False)

with open(build_path("reports/scan_chains.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
design.writeDb(build_path("4_gpl.odb"))
