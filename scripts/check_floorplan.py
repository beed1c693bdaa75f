# ============================================================================
# check_floorplan.py : hold a placed level to its floorplan and scan plan
# ============================================================================

# Run with: openroad -python -exit scripts/check_floorplan.py --db DB --level LEVEL
#           [--synth-stat STAT]
# The flow's settings are read from flow/LEVEL.mk. Exit status 1 on any miss.

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Pin sides: the first pattern that matches a port name gives its edge.
# Macro row: masters from west to east with the side that their pins face.
PLANS = {
    "pbr_slice": {
        "pin_sides": [(r"req_.*", "west"), (r"dec_.*", "east"), (r".*", "south")],
        "macro_rows": {
            "north": [("fakeram7_256x32", "east"), ("fakeram7_256x34", "west"),
                      ("fakeram7_256x34", "east"), ("fakeram7_256x34", "west"),
                      ("fakeram7_256x34", "east"), ("fakeram7_64x256", "west")],
        },
        "pin_channel": ("fakeram7_64x256", "DPID_CHANNEL_UM"),
        "partitions": None,
        "square": True,
        "max_layer": "M6",
        "supply_layer": "M6",
    },
    "pbr_rebind": {
        "pin_sides": [(r"cpl_.*", "south"), (r".*", "north")],
        "macro_rows": {
            "north": [("fakeregfile_64x64", "west"), ("fakeregfile_64x64", "east"),
                      ("fakeram_256x64", "west"), ("fakeregfile_64x64", "east"),
                      ("fakeregfile_64x64", "west")],
            "south": [("fakeregfile_64x64", "west"), ("fakeregfile_64x64", "east"),
                      ("fakeregfile_64x64", "west"), ("fakeregfile_64x64", "east")],
        },
        "pin_channel": None,
        "partitions": None,
        "square": True,
        "max_layer": "M6",
        "supply_layer": "M6",
    },
    "pbr_top": {
        "pin_sides": [(r"host_.*", "west"), (r"dec_.*", "east"), (r"cpl_.*", "south"), (r".*", "north")],
        "macro_rows": {},
        "pin_channel": None,
        # instance: (corner of the core it stands in, orientation)
        "partitions": {"u_slice0": ("north-west", "R0"), "u_slice1": ("south-west", "MX"),
                       "u_slice2": ("north-east", "R0"), "u_slice3": ("south-east", "MX"),
                       "u_rebind": ("centre", "R0")},
        # Columns from west to east, each from north to south
        "columns": [["u_slice0", "u_slice1"], ["u_rebind"], ["u_slice2", "u_slice3"]],
        "square": False,
        "max_layer": "M7",
        "supply_layer": "M9",
    },
}

UTILIZATION_TOLERANCE_DEFAULT = 0.02
EDGE_TOLERANCE_UM = 0.5
CHANNEL_TOLERANCE_UM = 1.5
CHAIN_IMBALANCE = 1
PLAIN_CHANNEL_MAX_UM = 10.0
# Rows beneath the controller for the completion port registers, halo included
COMPLETION_STRIP_MIN_UM = 5.0
CLOCK_PIN_SPREAD_UM = 10.0


def read_settings(level):
    settings = {}
    with open(f"flow/{level}.mk") as handle:
        for line in handle:
            match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, ok, item, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {item:<34} {detail}")
        if not ok:
            self.failed += 1


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def boxes_overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def pin_edge(die, box, tolerance):
    if box.xMin() - die.xMin() <= tolerance:
        return "west"
    if die.xMax() - box.xMax() <= tolerance:
        return "east"
    if box.yMin() - die.yMin() <= tolerance:
        return "south"
    if die.yMax() - box.yMax() <= tolerance:
        return "north"
    return "inside"


def macro_pin_side(inst):
    master = inst.getMaster()
    xs = [(box.xMin() + box.xMax()) / 2
          for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
          for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    west_in_master = sum(xs) / len(xs) < master.getWidth() / 2
    return "west" if west_in_master != (inst.getOrient() in ("MY", "R180")) else "east"


def synth_area(path):
    text = open(path).read()
    found = re.findall(r"Chip area for (?:top )?module.*?:\s+([\d.]+)", text)
    return float(found[-1]) if found else None


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def follow(net, seen):
    """Scan inputs and output ports reached from a net through buffers."""
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            reached.append(("flop", inst))
        elif inst.getMaster().isBlock() and re.fullmatch(r"scan_in\[\d+\]", iterm.getMTerm().getName()):
            out = inst.findITerm(iterm.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
            if out is not None and inst.getName() not in seen:
                seen.add(inst.getName())
                reached.extend(follow(out, seen))
        elif re.match(r"(BUF|HB)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = [o for o in inst.getITerms() if o.isOutputSignal()][0].getNet()
            if out is not None:
                reached.extend(follow(out, seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            reached.append(("port", bterm))
    return reached


def trace_chains(block):
    scan_ins = sorted([t for t in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", t.getName())],
                      key=lambda t: int(re.search(r"\d+", t.getName()).group()))
    chains = []
    problems = []
    for term in scan_ins:
        net = term.getNet()
        length = 0
        end = None
        seen = set()
        while net is not None:
            reached = [r for r in follow(net, seen) if r[0] == "flop" or r[1].getName().startswith("scan_out")]
            if len(reached) != 1:
                problems.append(f"{term.getName()} branches or stops after {length} flops")
                break
            kind, obj = reached[0]
            if kind == "port":
                end = obj.getName()
                break
            length += 1
            if length > 1000000:
                problems.append(f"{term.getName()} loops")
                break
            net = obj.findITerm("QN").getNet()
        chains.append((term.getName(), end, length))
    return chains, problems


# ----------------------------------------------------------------------------
# Top arrangement
# ----------------------------------------------------------------------------
def facing_edge(inst, pin_name):
    """Edge of a placed partition that holds one of its pins."""
    box = inst.getBBox()
    pin = inst.findITerm(pin_name).getBBox()
    distances = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                 "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
    return min(distances, key=distances.get)


def check_top(block, core, die, dbu, plan, settings, checker):
    tolerance = EDGE_TOLERANCE_UM * dbu
    columns = [[block.findInst(name) for name in column] for column in plan["columns"]]
    if any(inst is None for column in columns for inst in column):
        checker.check(False, "columns", "a partition is missing")
        return
    boxes = [[inst.getBBox() for inst in column] for column in columns]

    # Columns: aligned within, apart from each other, north above south
    aligned = all(abs(b.xMin() - column[0].xMin()) <= tolerance for column in boxes for b in column)
    stacked = all(upper.yMin() >= lower.yMax() for column in boxes for upper, lower in zip(column, column[1:]))
    spans = [(min(b.xMin() for b in column), max(b.xMax() for b in column)) for column in boxes]
    ordered = all(west[1] <= east[0] for west, east in zip(spans, spans[1:]))
    checker.check(aligned and stacked and ordered, "three columns",
                  " | ".join(f"{a / dbu:.1f}-{b / dbu:.1f}" for a, b in spans))
    gaps = [(east[0] - west[1]) / dbu for west, east in zip(spans, spans[1:])]
    checker.check(all(gap <= PLAIN_CHANNEL_MAX_UM for gap in gaps), "plain channels beside the centre",
                  " ".join(f"{gap:.1f}" for gap in gaps) + f" um, at most {PLAIN_CHANNEL_MAX_UM:.0f}")

    # Control edges face the channel, which takes the mirrored south row
    channel_low = max(column[-1].yMax() for column in boxes if len(column) > 1)
    channel_high = min(column[0].yMin() for column in boxes if len(column) > 1)
    wrong = []
    for column in columns:
        for inst in column:
            if not inst.getMaster().getName().startswith("pbr_slice"):
                continue
            expected = "south" if inst.getBBox().yMin() >= channel_high else "north"
            actual = facing_edge(inst, "clk")
            if actual != expected:
                wrong.append(f"{inst.getName()} {actual}")
    checker.check(not wrong, "slice control edges face channel", " ".join(wrong) or "mirrored south row")

    # Controller: spine edge level with the south row, completion strip below
    rebind = block.findInst("u_rebind")
    box = rebind.getBBox()
    strip = (box.yMin() - core.yMin()) / dbu
    level = abs(box.yMax() - channel_low) <= tolerance
    spine = facing_edge(rebind, "clk") == "north" and facing_edge(rebind, "cpl_valid[0]") == "south"
    checker.check(level and spine and strip >= COMPLETION_STRIP_MIN_UM, "controller spine edge and strip",
                  f"north edge at {box.yMax() / dbu:.2f} against channel {channel_low / dbu:.2f}, "
                  f"{strip:.2f} um strip, at least {COMPLETION_STRIP_MIN_UM}")

    # Completion pins below the controller, clocks at the middle of the north
    outside = []
    for term in block.getBTerms():
        if not re.fullmatch(r"cpl_.*", term.getName()) or not term.getBPins():
            continue
        pin = term.getBPins()[0].getBBox()
        if pin.xMin() < box.xMin() or pin.xMax() > box.xMax():
            outside.append(term.getName())
    checker.check(not outside, "completion pins below controller",
                  f"{len(outside)} outside" + (f": {' '.join(outside[:4])}" if outside else ""))
    middle = (die.xMin() + die.xMax()) / 2
    far = []
    for name in ("clk", "reg_clk"):
        term = block.findBTerm(name)
        pin = term.getBPins()[0].getBBox() if term and term.getBPins() else None
        if pin is None or abs((pin.xMin() + pin.xMax()) / 2 - middle) > CLOCK_PIN_SPREAD_UM * dbu:
            far.append(name)
    checker.check(not far, "clock pins at north middle", " ".join(far) or f"within {CLOCK_PIN_SPREAD_UM:.0f} um")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth-stat")
    args = parser.parse_args()

    plan = PLANS[args.level]
    settings = read_settings(args.level)
    tech_holder = Tech()
    design = Design(tech_holder)
    design.readDb(args.db)
    block = design.getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    checker = Checker()
    print(f"{args.level}: {args.db}")

    # Utilization at the start
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings.get("UTIL_TOLERANCE", UTILIZATION_TOLERANCE_DEFAULT))
    if plan["partitions"]:
        print("      starting utilization not planned: the partitions set the outline")
    elif args.synth_stat and os.path.exists(args.synth_stat):
        start = synth_area(args.synth_stat) / core_area
        checker.check(abs(start - target) <= tolerance, "starting utilization",
                      f"{100 * start:.1f}% against {100 * target:.0f}% +/- {100 * tolerance:.0f}")
    else:
        checker.check(False, "starting utilization", "no synthesis statistics given")
    placed_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()) / dbu / dbu
    print(f"      utilization now                    {100 * placed_area / core_area:.1f}%")
    aspect = core.dy() / core.dx()
    if plan["square"]:
        checker.check(0.9 <= aspect <= 1.1, "near-square outline",
                      f"{core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um")

    # Macro keep-outs
    halo = int(float(settings["MACRO_HALO_UM"]) * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = 0
    for macro in macros:
        box = macro.getBBox()
        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if boxes_overlap(inst.getBBox(), keepout):
                intruders += 1
    checker.check(intruders == 0, "macro keep-outs", f"{intruders} cells within {halo / dbu} um of a macro")
    overlaps = sum(1 for i, a in enumerate(macros) for b in macros[i + 1:] if boxes_overlap(a.getBBox(), b.getBBox()))
    outside = sum(1 for m in macros
                  if m.getBBox().xMin() < core.xMin() or m.getBBox().yMin() < core.yMin()
                  or m.getBBox().xMax() > core.xMax() or m.getBBox().yMax() > core.yMax())
    checker.check(overlaps == 0 and outside == 0, "macros inside core, apart", f"{overlaps} overlaps, {outside} outside")

    # Pin sides
    wrong = []
    for term in block.getBTerms():
        if term.getSigType() != "SIGNAL":
            continue
        expected = next(side for pattern, side in plan["pin_sides"] if re.fullmatch(pattern, term.getName()))
        pins = term.getBPins()
        actual = pin_edge(die, pins[0].getBBox(), 1) if pins else "unplaced"
        if actual != expected:
            wrong.append(f"{term.getName()} on {actual}")
    checker.check(not wrong, "pin sides", ", ".join(wrong[:6]) + (" ..." if len(wrong) > 6 else ""))

    # Macro rows: each row's macros touch its core edge, in order and facing
    # their planned sides, and every macro belongs to a row.
    in_rows = 0
    for edge, expected in plan["macro_rows"].items():
        if edge == "north":
            row = [m for m in macros if core.yMax() - m.getBBox().yMax() <= EDGE_TOLERANCE_UM * dbu]
        else:
            row = [m for m in macros if m.getBBox().yMin() - core.yMin() <= EDGE_TOLERANCE_UM * dbu]
        row.sort(key=lambda m: m.getBBox().xMin())
        in_rows += len(row)
        found = [(m.getMaster().getName(), macro_pin_side(m)) for m in row]
        checker.check(found == expected, f"{edge} macro row order and pin edges",
                      " ".join(f"{name.split('_')[1]}:{side[0]}" for name, side in found))
    if plan["macro_rows"]:
        checker.check(in_rows == len(macros), "every macro in a row", f"{in_rows} of {len(macros)}")

    if plan["partitions"]:
        tolerance = EDGE_TOLERANCE_UM * dbu
        for name, (where, orient) in plan["partitions"].items():
            inst = block.findInst(name)
            if inst is None:
                checker.check(False, f"partition {name}", "missing")
                continue
            box = inst.getBBox()
            strip = float(settings.get("PORT_STRIP_UM", 0)) * dbu
            sides = {"north": core.yMax() - box.yMax() <= tolerance, "south": box.yMin() - core.yMin() <= tolerance,
                     "west": abs(box.xMin() - core.xMin() - strip) <= tolerance,
                     "east": abs(core.xMax() - box.xMax() - strip) <= tolerance,
                     "centre": abs(box.xMin() + box.xMax() - core.xMin() - core.xMax()) <= 2 * tolerance}
            ok = all(sides[side] for side in where.split("-")) and inst.getOrient() == orient
            checker.check(ok, f"partition {name}", f"{where} {orient}: at ({box.xMin() / dbu:.1f}, "
                          f"{box.yMin() / dbu:.1f}) {inst.getOrient()}")
        channel = (block.findInst("u_slice0").getBBox().yMin() - block.findInst("u_slice1").getBBox().yMax()) / dbu
        target_channel = float(settings["CHANNEL_UM"])
        checker.check(abs(channel - target_channel) <= CHANNEL_TOLERANCE_UM, "logic channel between slice rows",
                      f"{channel:.1f} um against {target_channel:.0f} +/- {CHANNEL_TOLERANCE_UM}")

    if plan.get("columns"):
        check_top(block, core, die, dbu, plan, settings, checker)

    if plan["pin_channel"]:
        master_name, setting = plan["pin_channel"]
        target_channel = float(settings[setting])
        macro = next(m for m in macros if m.getMaster().getName() == master_name)
        box = macro.getBBox()
        side = macro_pin_side(macro)
        neighbours = [m.getBBox() for m in macros if m is not macro]
        if side == "west":
            edge = max([b.xMax() for b in neighbours if b.xMax() <= box.xMin()] + [core.xMin()])
            channel = (box.xMin() - edge) / dbu
        else:
            edge = min([b.xMin() for b in neighbours if b.xMin() >= box.xMax()] + [core.xMax()])
            channel = (edge - box.xMax()) / dbu
        checker.check(abs(channel - target_channel) <= CHANNEL_TOLERANCE_UM, f"{master_name} pin channel",
                      f"{channel:.1f} um against {target_channel:.0f} +/- {CHANNEL_TOLERANCE_UM}")

    # Scan chains
    expected_chains = int(settings["SCAN_CHAINS"])
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
    checker.check(not plain and flops, "every flop a scan flop", f"{len(flops)} scan, {len(plain)} plain")
    stitched = any(f.findITerm("SI").getNet() is not None for f in flops)
    if stitched:
        chains, problems = trace_chains(block)
        lengths = [length for _, _, length in chains]
        ends_ok = all(end == start.replace("scan_in", "scan_out") for start, end, _ in chains)
        checker.check(len(chains) == expected_chains and not problems and ends_ok, "scan chains",
                      "; ".join(problems) or " ".join(f"{s}->{e}:{n}" for s, e, n in chains))
        checker.check(sum(lengths) == len(flops), "every scan flop on a chain",
                      f"{sum(lengths)} of {len(flops)}")
        for entry in settings["SCAN_DOMAINS"].split():
            clock, members = entry.split(":")
            group = [chains[int(chain)][2] for chain in members.split(",")]
            checker.check(max(group) - min(group) <= CHAIN_IMBALANCE, f"chain balance on {clock}",
                          f"{min(group)} to {max(group)} flops")
    else:
        print("      scan chains not stitched yet")

    # Routing layers
    max_layer = settings["MAX_LAYER"]
    checker.check(layer_level(tech, max_layer) <= layer_level(tech, plan["max_layer"]), "routing layer setting",
                  f"MAX_LAYER {max_layer}, plan {plan['max_layer']}")
    high = set()
    for term in block.getBTerms():
        limit = plan["supply_layer"] if term.getSigType() in ("POWER", "GROUND") else plan["max_layer"]
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > layer_level(tech, limit):
                    high.add(term.getName())
    for net in block.getNets():
        limit = plan["supply_layer"] if net.getSigType() in ("POWER", "GROUND") else plan["max_layer"]
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > layer_level(tech, limit):
                    high.add(net.getName())
    checker.check(not high, "nothing above the top layer", ", ".join(sorted(high)[:6]))
    supply_layers = {box.getTechLayer().getName()
                     for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
                     for pin in term.getBPins() for box in pin.getBoxes()}
    checker.check(supply_layers == {plan["supply_layer"]}, "supply pin layer", " ".join(sorted(supply_layers)))

    print(f"{'FAILED' if checker.failed else 'PASSED'}: {checker.failed} misses")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
