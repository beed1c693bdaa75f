# ============================================================================
# check_spares.py : spare cell share, reach, ties, clocks and chains
# ============================================================================

# Run with: openroad -python -exit scripts/check_spares.py --db final.odb --level LEVEL [--used FILE]
# Spares are the instances named spare_*, less those that an ECO lists as
# used, which count as logic. Exit status 1 on any miss.

import argparse
import math
import os
import re
import sys

from openroad import Design, Tech

SHARE_MIN = 0.02
REACH_UM = 15.0
NOT_INSTANCES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")
TIES = ("CORE_TIEHIGH", "CORE_TIELOW")


def kind_of(master):
    """Kind of a spare: the master without its threshold flavour."""
    return re.sub(r"_ASAP7_75t_\w+$", "", master.getName())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_tied(net):
    """Net held at a constant: a supply or a tie cell's output."""
    if net is None:
        return False
    if net.getSigType() in ("POWER", "GROUND"):
        return True
    driver = driver_of(net)
    return driver is not None and driver.getInst().getMaster().getType() in TIES


def clock_port(net, depth=0):
    """Clock port behind a net, through the tree's buffers, inverters and gates."""
    if net is None or depth > 64:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    driver = driver_of(net)
    if driver is None:
        return None
    inst = driver.getInst()
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    clock = inst.findITerm("CLK")
    if clock is not None and inst.findITerm("GCLK") is not None:
        return clock_port(clock.getNet(), depth + 1)
    if len(inputs) == 1:
        return clock_port(inputs[0].getNet(), depth + 1)
    return None


def reaches_chain(net, depth=0):
    """A flop's output leads, through buffers and inverters, to a scan input or a port."""
    if net is None or depth > 16:
        return False
    if net.getBTerms():
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SI" or (inst.getMaster().isBlock() and name.startswith("scan_in")):
            return True
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
        if len(inputs) == 1 and len(outputs) == 1 and reaches_chain(outputs[0].getNet(), depth + 1):
            return True
    return False


class Grid:
    """Points in square buckets for a nearest-point search within a radius."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = {}
        for x, y in points:
            self.buckets.setdefault((int(x // size), int(y // size)), []).append((x, y))

    def within(self, x, y, radius):
        column, row = int(x // self.size), int(y // self.size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for px, py in self.buckets.get((column + dx, row + dy), ()):
                    if math.hypot(px - x, py - y) <= radius:
                        return True
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--used", help="spares that an ECO connected, one instance name a line")
    args = parser.parse_args()

    def fail(message):
        print(f"FAIL  spares {args.level}: {message}")
        sys.exit(1)

    if not os.path.isfile(args.db):
        fail(f"missing file {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        fail(f"{args.db} holds no design")
    dbu = block.getDbUnitsPerMicron()

    # Spares an ECO used
    used = set()
    if args.used is not None:
        if not os.path.isfile(args.used):
            fail(f"missing file {args.used}")
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        unknown = sorted(name for name in used if block.findInst(name) is None)
        if unknown:
            fail(f"{len(unknown)} used spares not in the design, first {unknown[0]}")

    # ------------------------------------------------------------------------
    # Instances and spares
    # ------------------------------------------------------------------------
    instances = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and inst.getMaster().getType().startswith("CORE")
                 and inst.getMaster().getType() not in NOT_INSTANCES]
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    spare_all = [inst for inst in instances if inst.getName().startswith("spare_") and inst.getName() not in used]
    spares = [inst for inst in spare_all if inst.getMaster().getType() not in TIES]
    logic = [inst for inst in instances if not inst.getName().startswith("spare_") or inst.getName() in used]
    used_flops = [inst for inst in logic if inst.getName() in used and inst.findITerm("SI") is not None]
    kinds = {}
    for inst in spares:
        kinds.setdefault(kind_of(inst.getMaster()), []).append(inst)

    misses = []
    share = len(spares) / len(instances) if instances else 0.0
    print(f"{'PASS' if share >= SHARE_MIN else 'FAIL'}  share: {len(spares)} spares of {len(instances)} instances "
          f"({100 * share:.2f}%, at least {100 * SHARE_MIN:.0f}%), {len(spare_all) - len(spares)} spare ties, "
          f"kinds {' '.join(f'{kind}:{len(members)}' for kind, members in sorted(kinds.items())) or 'none'}")
    if share < SHARE_MIN:
        misses.append("share")
    if unplaced:
        print(f"FAIL  {len(unplaced)} instances unplaced, first {unplaced[0]}")
        misses.append("unplaced")

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------
    # For each logic cell, the nearest spare of every kind lies within reach,
    # centre to centre.
    reach = REACH_UM * dbu
    for kind, members in sorted(kinds.items()):
        grid = Grid([centre(inst) for inst in members], reach)
        far = [inst for inst in logic if not grid.within(*centre(inst), reach)]
        passed = not far
        detail = "" if passed else f", first {far[0].getName()} at {tuple(round(v / dbu, 1) for v in centre(far[0]))} um"
        print(f"{'PASS' if passed else 'FAIL'}  reach {kind}: {len(logic) - len(far)} of {len(logic)} logic cells "
              f"within {REACH_UM:.0f} um{detail}")
        if not passed:
            misses.append(f"reach {kind}")

    # ------------------------------------------------------------------------
    # Ties, clocks and chains
    # ------------------------------------------------------------------------
    loose, off_tree, off_chain = [], [], []
    flops = [inst for inst in spares if inst.findITerm("SI") is not None]
    chained = flops + used_flops
    for inst in spares:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            name = iterm.getMTerm().getName()
            if inst in flops and name in ("CLK", "SE", "SI"):
                continue
            if not is_tied(iterm.getNet()):
                loose.append(f"{inst.getName()}/{name}")

    # Used spare flops keep their clock leaf and their place in the chain.
    own_leaves = 0
    for inst in chained:
        # On the tree: the clock net leads back to a clock port. A leaf that
        # clocks no flop of the logic is counted but allowed.
        clock = inst.findITerm("CLK").getNet()
        if clock_port(clock) is None:
            off_tree.append(inst.getName())
        elif not any(iterm.getMTerm().getName() == "CLK" and not iterm.getInst().getName().startswith("spare_")
                     for iterm in clock.getITerms()):
            own_leaves += 1
        scan_in = inst.findITerm("SI").getNet()
        enable = inst.findITerm("SE").getNet()
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        if scan_in is None or (driver_of(scan_in) is None and not scan_in.getBTerms()) \
                or enable is None or not reaches_chain(output.getNet()):
            off_chain.append(inst.getName())

    for label, found, needs_flops in (("inputs tied", loose, False),
                                      ("flops on the clock tree", off_tree, True),
                                      ("flops in a scan chain", off_chain, True)):
        passed = not found and (bool(flops) or not needs_flops)
        if found:
            detail = f"{len(found)} misses, first {found[0]}"
        elif needs_flops and not flops:
            detail = "no spare flops"
        else:
            detail = "all" if spares else "no spares"
        print(f"{'PASS' if passed else 'FAIL'}  {label}: {detail}")
        if not passed:
            misses.append(label)

    if args.used is not None:
        print(f"used  {len(used)} spares listed as logic, {len(used_flops)} of them flops")
    print(f"{'PASS' if not misses else 'FAIL'}  spares {args.level}: {len(spares)} spares "
          f"({100 * share:.2f}% of {len(instances)} instances), {len(kinds)} kinds, "
          f"{own_leaves} of {len(flops)} spare flops on leaves of their own"
          + (f", misses: {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
