# ============================================================================
# spare_eco.py : metal-only patch from spare cells on a routed database
# ============================================================================

import argparse
import gzip
import itertools
import json
import math
import os
import re
import sys
import time
import tomllib

import odb
import openroad
from openroad import Design, Tech

FLOW_DIR     = os.path.dirname(os.path.abspath(__file__))
FROZEN       = ("V0", "M1")
FLOP_OWN     = ("CLK", "SE", "SI")
RECT_OPCODE  = 14
OPCODE_MASK  = 0x1F
REACH_UM     = (15.0, 30.0)
BUCKET_DBU   = 2000
SEARCH_DEPTH = 10
MAX_INPUTS   = 12


def plain(name):
    return name.replace("\\", "")


def kind_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master.getName())


def centre_of(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_tie_net(net):
    driver = None if net is None else driver_of(net)
    return driver is not None and driver.getInst().getMaster().getType() in ("CORE_TIEHIGH", "CORE_TIELOW")


# ============================================================================
# Shapes below V1
# ============================================================================
# A wire's path iterator gives its segments and vias but skips the router's
# patches, so those are read from the raw opcodes (deltas) and the decoder
# (point and layer) in step.
def wire_shapes(wire):
    """Shapes of a routed wire as (layer, xMin, yMin, xMax, yMax, origin)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                   box.xMax() + x, box.yMax() + y, "via"))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax(), "segment"))

    deltas = [[wire.getData(index + offset) for offset in range(4)]
              for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    if deltas:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = (0, 0)
        patch = 0
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = tuple(decoder.getPoint()[:2])
            elif opcode == odb.dbWireDecoder.RECT:
                dx1, dy1, dx2, dy2 = deltas[patch]
                patch += 1
                shapes.append((decoder.getLayer().getName(), point[0] + dx1, point[1] + dy1,
                               point[0] + dx2, point[1] + dy2, "patch"))
    return shapes


# ============================================================================
# Wires as items
# ============================================================================
# The router writes every segment, via and patch as a path of its own, so a
# wire reads as a list of items and is written back the same way:
#   ("seg", layer, x1, y1, x2, y2, ext1, ext2)   ext None: half the width
#   ("via", bottom layer, x, y, via name)
#   ("rect", layer, x, y, dx1, dy1, dx2, dy2)
def wire_items(wire):
    deltas = [[wire.getData(index + offset) for offset in range(4)]
              for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    layer = None
    point = None
    patch = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            if decoder.getWireType() not in ("ROUTED", "FIXED"):
                raise RuntimeError(f"{wire.getNet().getName()}: wire type {decoder.getWireType()}")
            layer, point = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()[:3]
            if point is not None:
                items.append(("seg", layer.getName(), point[0], point[1], x, y, point[2], ext))
            point = (x, y, ext)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if opcode != odb.dbWireDecoder.TECH_VIA:
                raise RuntimeError(f"{wire.getNet().getName()}: block via {via.getName()}")
            items.append(("via", via.getBottomLayer().getName(), point[0], point[1], via.getName()))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            point = (point[0], point[1], None)
        elif opcode == odb.dbWireDecoder.RECT:
            items.append(("rect", decoder.getLayer().getName(), point[0], point[1], *deltas[patch]))
            patch += 1
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            raise RuntimeError(f"{wire.getNet().getName()}: wire opcode {opcode} is not read here")
    return items


def write_items(net, items, wire_type="ROUTED"):
    """Replace a net's wire by the items, each as a path of its own."""
    tech = net.getBlock().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not items:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        kind, layer = item[0], tech.findLayer(item[1])
        encoder.newPath(layer, wire_type)
        if kind == "seg":
            _, _, x1, y1, x2, y2, ext1, ext2 = item
            for x, y, ext in ((x1, y1, ext1), (x2, y2, ext2)):
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
        elif kind == "via":
            encoder.addPoint(item[2], item[3])
            encoder.addTechVia(tech.findVia(item[4]))
        else:
            encoder.addPoint(item[2], item[3])
            encoder.addRect(*item[4:8])
    encoder.end()


def wire_type(wire):
    """The wire type of a wire's first path."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    decoder.next()
    return decoder.getWireType()


def wire_ops(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def item_box(item, tech):
    """Bounding box of a segment or patch item on its own layer."""
    if item[0] == "rect":
        _, _, x, y, dx1, dy1, dx2, dy2 = item
        return (x + dx1, y + dy1, x + dx2, y + dy2)
    _, layer, x1, y1, x2, y2, ext1, ext2 = item
    half = tech.findLayer(layer).getWidth() // 2
    (x1, y1, ext1), (x2, y2, ext2) = sorted([(x1, y1, ext1), (x2, y2, ext2)])
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    return (x1 - half, y1 - ext1, x1 + half, y2 + ext2)


def swire_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    shapes.append((part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                                   part.xMax() + x, part.yMax() + y, "via"))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax(), "segment"))
    return shapes


def snapshot(block):
    """Instances and every wire and special wire shape on V0 and M1."""
    instances = {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
                 for inst in block.getInsts()}
    shapes = {}
    for net in block.getNets():
        found = swire_shapes(net)
        if net.getWire() is not None:
            found += wire_shapes(net.getWire())
        for layer, *box, _ in found:
            if layer in FROZEN:
                shapes.setdefault((layer, *box), []).append(net.getName())
    return {"instances": instances, "shapes": shapes}


class Buckets:
    """Rectangles in square buckets, for the ones that touch a rectangle."""

    def __init__(self):
        self.cells = {}

    def add(self, box, item):
        for column in range(box[0] // BUCKET_DBU, box[2] // BUCKET_DBU + 1):
            for row in range(box[1] // BUCKET_DBU, box[3] // BUCKET_DBU + 1):
                self.cells.setdefault((column, row), []).append(item)

    def near(self, box):
        found = {}
        for column in range(box[0] // BUCKET_DBU, box[2] // BUCKET_DBU + 1):
            for row in range(box[1] // BUCKET_DBU, box[3] // BUCKET_DBU + 1):
                for item in self.cells.get((column, row), ()):
                    found[id(item)] = item
        return found.values()


def placed_box(inst, x0, y0, x1, y1):
    """A master rectangle in the block, by the instance's orientation."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    orient = inst.getOrient()
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        raise RuntimeError(f"{inst.getName()} has orientation {orient}, which the mask check does not take")
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (left + x0, bottom + y0, left + x1, bottom + y1)


def cell_shapes(block, layer_name):
    """Pin and obstruction rectangles of every instance on one layer."""
    boxes = Buckets()
    cache = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in cache:
            own = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            own += list(master.getObstructions())
            cache[master.getName()] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in own
                                       if box.getTechLayer() is not None
                                       and box.getTechLayer().getName() == layer_name]
        for rect in cache[master.getName()]:
            placed = placed_box(inst, *rect)
            boxes.add(placed, placed)
    return boxes


def subtract(pieces, cover):
    """Parts of the pieces outside one covering rectangle."""
    left = []
    for x0, y0, x1, y1 in pieces:
        cx0, cy0, cx1, cy1 = cover
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            left.append((x0, y0, x1, y1))
            continue
        if y0 < cy0:
            left.append((x0, y0, x1, cy0))
        if cy1 < y1:
            left.append((x0, cy1, x1, y1))
        middle_bottom, middle_top = max(y0, cy0), min(y1, cy1)
        if x0 < cx0:
            left.append((x0, middle_bottom, cx0, middle_top))
        if cx1 < x1:
            left.append((cx1, middle_bottom, x1, middle_top))
    return left


def mask_changes(before, after, block, layer):
    """Shapes on one layer that differ and are covered neither by the cells'
    own geometry nor by the other database's routing."""
    old = {key for key in before["shapes"] if key[0] == layer}
    new = {key for key in after["shapes"] if key[0] == layer}
    gone, came = sorted(old - new), sorted(new - old)
    cells = cell_shapes(block, layer)
    covers = {"old": Buckets(), "new": Buckets()}
    for side, keys in (("old", old), ("new", new)):
        for key in keys:
            covers[side].add(key[1:], key[1:])
    outside = []
    for label, keys, other in (("removed", gone, "new"), ("added", came, "old")):
        for key in keys:
            pieces = [key[1:]]
            for cover in list(cells.near(key[1:])) + list(covers[other].near(key[1:])):
                pieces = subtract(pieces, cover)
                if not pieces:
                    break
            if pieces:
                nets = (before if label == "removed" else after)["shapes"][key]
                outside.append((label, key, nets, pieces))
    return old, new, gone, came, outside


def compare(before, after, block):
    """Changes below V1: instances, and V0 and M1 shapes that alter the mask."""
    failures = []
    dbu = block.getDbUnitsPerMicron()

    # Instances
    moved = [name for name in before["instances"]
             if name in after["instances"] and before["instances"][name] != after["instances"][name]]
    removed = [name for name in before["instances"] if name not in after["instances"]]
    added = [name for name in after["instances"] if name not in before["instances"]]
    print(f"below V1  instances: {len(before['instances'])} before, {len(after['instances'])} after, "
          f"{len(moved)} changed in master, place or orientation, {len(removed)} removed, {len(added)} added")
    for name in (moved + removed + added)[:10]:
        print(f"          {name}: {before['instances'].get(name)} -> {after['instances'].get(name)}")
    if moved or removed or added:
        failures.append("instances")

    # Shapes: a changed rectangle counts only where neither the cells' own
    # geometry nor the routing of the other database covers it, since a V1
    # via on a pin puts its M1 enclosure inside the pin.
    for layer in FROZEN:
        old, new, gone, came, outside = mask_changes(before, after, block, layer)
        print(f"below V1  {layer} shapes: {len(old)} before, {len(new)} after, {len(gone)} removed and "
              f"{len(came)} added, {len(outside)} of them change the {layer} mask")
        classes = {}
        for label, key, nets, pieces in outside:
            for net_name in nets:
                kind = "tie" if net_name.endswith("_low") else "new" if net_name.startswith("eco_") else "existing"
                classes[(label, kind)] = classes.get((label, kind), 0) + 1
        if classes:
            print(f"          by net: " + ", ".join(f"{label} on {kind} nets {count}"
                                              for (label, kind), count in sorted(classes.items())))
        for label, key, nets, pieces in outside[:10]:
            box = ", ".join(f"{value / dbu:.3f}" for value in key[1:])
            print(f"          {label} {layer} ({box}) um on {' '.join(nets)}, uncovered {pieces[0]}")
        if outside:
            failures.append(f"{layer} mask")
    return failures


# ============================================================================
# Spares
# ============================================================================
def spare_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in FLOP_OWN]


def is_free(inst):
    """A spare whose inputs are all tied and whose output drives nothing."""
    if not all(is_tie_net(iterm.getNet()) for iterm in spare_inputs(inst)):
        return False
    if inst.findITerm("SI") is not None:
        return True
    return all(iterm.getNet() is None or len(iterm.getNet().getITerms()) == 1
               for iterm in inst.getITerms() if iterm.isOutputSignal())


def free_spares(block):
    spares = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and inst.getMaster().getType() not in ("CORE_TIEHIGH", "CORE_TIELOW"):
            if is_free(inst):
                spares.setdefault(kind_of(inst.getMaster()), []).append(inst)
    return spares


def match_instances(block, pattern):
    compiled = re.compile(pattern)
    return [inst for inst in block.getInsts() if compiled.fullmatch(plain(inst.getName()))]


def survey(block, groups, spares):
    """Free spares of each kind within reach of each group's instances."""
    dbu = block.getDbUnitsPerMicron()
    print("\nfree spares near the logic, centre to centre from the nearest member")
    kinds = sorted(spares)
    print(f"{'group':<22} {'members':>7} {'um':>4}  " + " ".join(f"{kind:>9}" for kind in kinds))
    for group, patterns in groups.items():
        members = [inst for pattern in patterns for inst in match_instances(block, pattern)]
        if not members:
            raise RuntimeError(f"group {group} matches no instance")
        points = [centre_of(inst.getBBox()) for inst in members]
        for reach in REACH_UM:
            counts = []
            for kind in kinds:
                counts.append(sum(1 for spare in spares[kind]
                                  if min(math.dist(centre_of(spare.getBBox()), point) for point in points)
                                  <= reach * dbu))
            print(f"{group:<22} {len(members):>7} {reach:>4.0f}  " + " ".join(f"{count:>9}" for count in counts))


def tie_report(block):
    """Layers of the spare tie nets' wiring."""
    nets = [net for net in block.getNets() if re.fullmatch(r"spare_\d+_low", net.getName())]
    with_segments, with_patches, via_landings, unrouted = [], [], 0, 0
    layers = {}
    for net in nets:
        if net.getWire() is None:
            unrouted += 1
            continue
        for layer, *_, origin in wire_shapes(net.getWire()):
            layers[(layer, origin)] = layers.get((layer, origin), 0) + 1
        shapes = wire_shapes(net.getWire())
        if any(layer == "M1" and origin == "segment" for layer, *_, origin in shapes):
            with_segments.append(net.getName())
        if any(layer == "M1" and origin == "patch" for layer, *_, origin in shapes):
            with_patches.append(net.getName())
        via_landings += sum(1 for layer, *_, origin in shapes if layer == "M1" and origin == "via")
    print(f"\ntie nets  {len(nets)}, {unrouted} without wire, {len(with_segments)} with M1 segments, "
          f"{len(with_patches)} with M1 patches, {via_landings} M1 via enclosures (V1 landings)")
    print("tie nets  shapes by layer: " + ", ".join(f"{layer} {origin} {count}"
                                                  for (layer, origin), count in sorted(layers.items())))
    for name in (with_segments + with_patches)[:5]:
        print(f"          M1 wiring on {name}")


def clock_leaf(inst):
    """Where a flop's clock pin hangs: a leaf buffer, the port's own net, or nothing."""
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return "unconnected"
    if net.getBTerms():
        return "clock port net, no leaf buffer"
    driver = driver_of(net)
    if driver is None:
        return "undriven net"
    sinks = [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "CLK"]
    shared = any(not sink.getName().startswith("spare_") for sink in sinks)
    return f"leaf {kind_of(driver.getInst().getMaster())}, " + \
           ("shared with logic flops" if shared else "spare flops only")


def clock_report(block, spares):
    """Where the spare flops' clock pins hang on the tree."""
    flops = [inst for inst in block.getInsts()
             if inst.getName().startswith("spare_") and inst.findITerm("SI") is not None]
    leaves = {}
    for inst in flops:
        leaves.setdefault(clock_leaf(inst), []).append(inst)
    print(f"\nspare flops  {len(flops)}, {len(spares.get('SDFHx1', []))} free")
    for label, members in sorted(leaves.items()):
        print(f"          {len(members):>4}  {label}")


# ============================================================================
# Logic functions
# ============================================================================
# Output functions of the kit's cells, read from the Liberty files, turned
# into Python expressions over the pins' truth tables.
def cell_functions(libraries):
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for part in re.split(r"\n\s*cell\s*\(\s*\"?", text)[1:]:
            name = re.match(r"(\w+?_ASAP7_75t_\w+?)\"?\s*\)", part)
            if name is None:
                continue
            kind = re.sub(r"_ASAP7_75t_\w+$", "", name.group(1))
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", part, re.S):
                found = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if found and "IQ" not in found.group(1):
                    expression = found.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(kind, {})[pin.group(1)] = expression
    return functions


class Logic:
    """Truth tables of nets over a few register and port inputs."""

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions

    def tables(self, inputs):
        """Propagate tables from input nets through combinational cells."""
        count = len(inputs)
        rows = 1 << count
        full = (1 << rows) - 1
        values = {}
        for index, (net, inverted) in enumerate(inputs):
            table = sum(1 << row for row in range(rows) if (row >> index) & 1)
            values[net.getId()] = (full & ~table) if inverted else table
        frontier = [net for net, _ in inputs]
        for _ in range(SEARCH_DEPTH):
            reached = []
            for net in frontier:
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    pins = self.functions.get(kind_of(inst.getMaster()))
                    if pins is None:
                        continue
                    known = {}
                    for other in inst.getITerms():
                        if not other.isInputSignal():
                            continue
                        other_net = other.getNet()
                        if other_net is None:
                            break
                        if other_net.getSigType() == "GROUND" or is_tie_net(other_net) and \
                                driver_of(other_net).getInst().getMaster().getType() == "CORE_TIELOW":
                            known[other.getMTerm().getName()] = 0
                        elif other_net.getSigType() == "POWER" or is_tie_net(other_net):
                            known[other.getMTerm().getName()] = full
                        elif other_net.getId() in values:
                            known[other.getMTerm().getName()] = values[other_net.getId()]
                        else:
                            break
                    else:
                        for output, expression in pins.items():
                            out = inst.findITerm(output)
                            if out is None or out.getNet() is None or out.getNet().getId() in values:
                                continue
                            values[out.getNet().getId()] = eval(expression, {}, known) & full
                            reached.append(out.getNet())
            frontier = reached
            if not frontier:
                break
        return values, rows, full


def register_value(inst):
    """A flop's output net and whether it carries the stored value inverted."""
    output = inst.findITerm("QN") or inst.findITerm("Q")
    if output is None or output.getNet() is None:
        raise RuntimeError(f"{inst.getName()} has no output net")
    return output.getNet(), output.getMTerm().getName() == "QN"


def find_signal(block, logic, name, entry):
    """Nets that carry a function of registers and ports, in each polarity."""
    variables = []
    for variable, source in entry["inputs"].items():
        if isinstance(source, dict):
            port = block.findBTerm(source["port"])
            if port is None or port.getNet() is None:
                raise RuntimeError(f"signal {name}: no port {source['port']}")
            variables.append((variable, [(port.getNet(), False)]))
            continue
        compiled = re.compile(source)
        found = []
        for inst in block.getInsts():
            match = compiled.fullmatch(plain(inst.getName()))
            if match:
                found.append((int(match.group(1)) if match.groups() else 0, inst))
        if not found:
            raise RuntimeError(f"signal {name}: '{source}' matches no register")
        variables.append((variable, [register_value(inst) for _, inst in sorted(found, key=lambda pair: pair[0])]))
    inputs = [bit for _, bits in variables for bit in bits]
    if len(inputs) > MAX_INPUTS:
        raise RuntimeError(f"signal {name}: {len(inputs)} inputs, at most {MAX_INPUTS}")

    values, rows, full = logic.tables(inputs)
    target = 0
    for row in range(rows):
        position = 0
        scope = {}
        for variable, bits in variables:
            scope[variable] = sum(((row >> (position + bit)) & 1) << bit for bit in range(len(bits)))
            position += len(bits)
        if eval(entry["function"], {}, scope):
            target |= 1 << row
    nets = {"true": [], "inverted": []}
    for net in block.getNets():
        table = values.get(net.getId())
        if table == target:
            nets["true"].append(net)
        elif table == full & ~target:
            nets["inverted"].append(net)
    return nets


def fanout_leaves(net, depth=0):
    """Input pins that a net reaches through buffers."""
    leaves = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if kind_of(inst.getMaster()).startswith("BUF") and depth < 8:
            output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
            if output.getNet() is not None:
                leaves += fanout_leaves(output.getNet(), depth + 1)
                continue
        leaves.append(iterm)
    return leaves


def reads_register(inst, registers, depth=2):
    """The cell has an input driven by one of the registers, through buffers
    and inverters."""
    names = {register.getName() for register in registers}
    for iterm in inst.getITerms():
        net = iterm.getNet() if iterm.isInputSignal() else None
        for _ in range(depth + 1):
            driver = None if net is None else driver_of(net)
            if driver is None:
                break
            if driver.getInst().getName() in names:
                return True
            if not re.match(r"(BUF|INV)", kind_of(driver.getInst().getMaster())):
                break
            net = [other for other in driver.getInst().getITerms() if other.isInputSignal()][0].getNet()
    return False


def feeds_only(iterm, keep):
    """The pin's cell drives, through buffers, only the kept pins."""
    outputs = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is None:
        return False
    leaves = fanout_leaves(outputs[0].getNet())
    names = {f"{plain(leaf.getInst().getName())}/{leaf.getMTerm().getName()}" for leaf in leaves}
    return bool(names) and names <= keep


# ============================================================================
# Patch
# ============================================================================
class Cell:
    def __init__(self, entry):
        self.name = entry["name"]
        self.kind = entry["kind"]
        self.inputs = entry.get("inputs", {})
        self.output = entry.get("output", f"eco_{entry['name']}")
        self.drives = entry.get("drives", [])
        self.near = entry.get("near")
        self.at = entry.get("at_um")
        self.spare = None
        self.target = None
        self.net = None


def is_flop(kind):
    return kind.startswith("SDF")


def find_pin(block, text):
    """INSTANCE/PIN, the instance as a pattern on plain names."""
    pattern, pin = text.rsplit("/", 1)
    found = match_instances(block, pattern)
    if len(found) != 1:
        raise RuntimeError(f"'{text}' matches {len(found)} instances")
    iterm = found[0].findITerm(pin)
    if iterm is None:
        raise RuntimeError(f"{found[0].getName()} has no pin {pin}")
    return iterm


def pick_net(nets):
    """A net for a new load: inside the block, a register's output first."""
    inside = [net for net in nets if not net.getBTerms() and driver_of(net) is not None]
    if not inside:
        return None
    flops = [net for net in inside if driver_of(net).getInst().getMaster().isSequential()]
    return (flops or inside)[0]


def resolve_signals(block, patch, moved_drivers):
    """The patch's named signals, each as a net in each polarity found."""
    libraries = os.environ["LIBS_TYPICAL"].split()
    logic = Logic(block, cell_functions(libraries))
    signals = {}
    print(f"\n{'signal':<22} {'true':>5} {'inv':>5}  net used (true / inverted)")
    for name, entry in patch.get("signal", {}).items():
        if entry.get("direct"):
            register = match_instances(block, next(iter(entry["inputs"].values())))
            if len(register) != 1:
                raise RuntimeError(f"signal {name}: the register pattern matches {len(register)} instances")
            net, inverted = register_value(register[0])
            value = eval(entry["function"], {}, {next(iter(entry["inputs"])): 1})
            found = {"true": [net] if value != inverted else [], "inverted": [net] if value == inverted else []}
        else:
            found = find_signal(block, logic, name, entry)
            for polarity in found:
                found[polarity] = [net for net in found[polarity] if driver_of(net) is None
                                   or driver_of(net).getInst().getName() not in moved_drivers]
        # Only the nets that a cell of the given kind drives, such as the
        # output of an input's hold buffer
        if entry.get("driver_master"):
            pattern = re.compile(entry["driver_master"])
            for polarity in found:
                found[polarity] = [net for net in found[polarity] if driver_of(net) is not None
                                   and pattern.fullmatch(driver_of(net).getInst().getMaster().getName())]
        signals[name] = {polarity: pick_net(nets) for polarity, nets in found.items()}
        print(f"{name:<22} {len(found['true']):>5} {len(found['inverted']):>5}  "
              + " / ".join(net.getName() if net is not None else "-" for net in signals[name].values()))
    return signals


def resolve(block, cells, groups, signals, near_only=False):
    """Nets and anchor points for every patch cell, with inverters added for
    signals that exist only in the other polarity."""
    dbu = block.getDbUnitsPerMicron()
    by_name = {cell.name: cell for cell in cells}
    inverters = []
    for cell in cells:
        for pin, source in cell.inputs.items():
            if "signal" not in source:
                continue
            nets = signals[source["signal"]]
            wanted = "inverted" if source.get("inverted") else "true"
            other = "true" if wanted == "inverted" else "inverted"
            if nets[wanted] is None and nets[other] is None:
                raise RuntimeError(f"{cell.name}/{pin}: no net carries {source['signal']}")
            if nets[wanted] is None:
                name = f"inv_{source['signal']}_{wanted}"
                if name not in by_name:
                    inverter = Cell({"name": name, "kind": "INVx1",
                                     "inputs": {"A": {"signal": source["signal"], "inverted": wanted == "true"}}})
                    by_name[name] = inverter
                    inverters.append(inverter)
                cell.inputs[pin] = {"cell": name}
    cells.extend(inverters)

    for cell in cells:
        cell.nets = {}
        cell.anchors = []
        cell.links = []
        if cell.at is not None:
            cell.target = (cell.at[0] * dbu, cell.at[1] * dbu)
        if cell.near is not None:
            members = [inst for pattern in groups[cell.near] for inst in match_instances(block, pattern)]
            cell.anchors.append(mean([centre_of(inst.getBBox()) for inst in members]))
        for text in cell.drives:
            if not near_only:
                cell.anchors.append(centre_of(find_pin(block, text).getInst().getBBox()))
    for cell in cells:
        for pin, source in cell.inputs.items():
            if "cell" in source:
                other = by_name[source["cell"]]
                cell.links.append(other)
                other.links.append(cell)
                continue
            if "signal" in source:
                net = signals[source["signal"]]["inverted" if source.get("inverted") else "true"]
            elif "net_of" in source:
                net = find_pin(block, source["net_of"]).getNet()
            elif "net" in source:
                net = block.findNet(source["net"])
            else:
                found = match_instances(block, source["of"])
                if len(found) != 1:
                    raise RuntimeError(f"{cell.name}/{pin}: '{source['of']}' matches {len(found)} instances")
                iterm = found[0].findITerm(source["pin"])
                net = None if iterm is None else iterm.getNet()
            if net is None:
                raise RuntimeError(f"{cell.name}/{pin}: no net for {source}")
            cell.nets[pin] = net
            driver = driver_of(net)
            if near_only:
                continue
            if driver is not None:
                cell.anchors.append(centre_of(driver.getBBox()))
            elif net.getBTerms():
                cell.anchors.append(centre_of(net.getBTerms()[0].getBBox()))
    return by_name


def register_ends(inst, depth=0, seen=None):
    """The registers, macros and ports that a cell's output reaches through
    logic."""
    seen = set() if seen is None else seen
    found = set()
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        if net.getBTerms():
            found.add(None)
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            other = load.getInst()
            if other.getMaster().isSequential() or other.getMaster().isBlock():
                found.add(other.getName())
            elif depth >= SEARCH_DEPTH * 2:
                found.add(None)
            elif other.getName() not in seen:
                seen.add(other.getName())
                found |= register_ends(other, depth + 1, seen)
    return found


def feeds_only_registers(inst, registers):
    """Every register that the cell's output reaches is one of the kept
    registers: its read of the source stays (the poll victim's next state
    reads the alternation register, not the slot owner)."""
    names = {register.getName() for register in registers}
    ends = register_ends(inst)
    return bool(ends) and bool(names) and ends <= names


def resolve_moves(block, patch):
    """Loads to move onto a patch cell's output: the source net's input pins,
    through buffers, less those whose cell feeds only the kept pins."""
    moves = []
    for entry in patch.get("move", []):
        found = match_instances(block, entry["from"]["of"])
        if len(found) != 1:
            raise RuntimeError(f"move: '{entry['from']['of']}' matches {len(found)} instances")
        net = found[0].findITerm(entry["from"]["pin"]).getNet()
        keep = set(entry.get("keep", []))
        partners = [register for pattern in entry.get("keep_beside", []) for register in match_instances(block, pattern)]
        # The scan chain through the register stays as it is.
        leaves = [leaf for leaf in fanout_leaves(net)
                  if f"{plain(leaf.getInst().getName())}/{leaf.getMTerm().getName()}" not in keep
                  and leaf.getMTerm().getName() not in FLOP_OWN and not feeds_only(leaf, keep)
                  and not reads_register(leaf.getInst(), partners)
                  and not feeds_only_registers(leaf.getInst(), partners)]
        kept = len(fanout_leaves(net)) - len(leaves)
        print(f"\nmove      {len(leaves)} loads of {net.getName()} to {entry['to']}, {kept} kept for "
              + ", ".join(sorted(keep)) + ", the scan chain and cells beside "
              + ", ".join(register.getName() for register in partners))
        for leaf in leaves:
            print(f"          {leaf.getInst().getName()}/{leaf.getMTerm().getName()} "
                  f"({leaf.getInst().getMaster().getName()})")
        moves.append((entry["to"], leaves))
    return moves


def place_targets(cells):
    """Targets by relaxation: each cell at the mean of its pins' places."""
    fixed = [cell for cell in cells if cell.target is not None]
    free = [cell for cell in cells if cell.target is None]
    known = [point for cell in cells for point in cell.anchors] + [cell.target for cell in fixed]
    if not known:
        raise RuntimeError("the patch connects to nothing placed")
    start = mean(known)
    for cell in free:
        cell.target = start
    for _ in range(2000):
        moved = 0.0
        for cell in free:
            points = cell.anchors + [other.target for other in cell.links]
            target = mean(points) if points else start
            moved = max(moved, math.dist(target, cell.target))
            cell.target = target
        if moved < 1:
            break


def choose_spares(cells, spares):
    """Nearest free spare of each kind, refined on the chosen cells' places."""
    taken = set()
    for _ in range(4):
        for cell in cells:
            if cell.spare is not None:
                taken.discard(cell.spare.getName())
            if cell.at is not None:
                point = cell.target
            else:
                points = cell.anchors + [centre_of(other.spare.getBBox()) if other.spare is not None else other.target
                                         for other in cell.links]
                point = mean(points)
            pool = [inst for inst in spares.get(cell.kind, []) if inst.getName() not in taken]
            if not pool:
                raise RuntimeError(f"no free spare {cell.kind} left for {cell.name}")
            cell.spare = min(pool, key=lambda inst: math.dist(centre_of(inst.getBBox()), point))
            taken.add(cell.spare.getName())


def reconnect(iterm, net):
    """Move a pin to a net; spares and ties are dont_touch, so lift it meanwhile."""
    inst = iterm.getInst()
    held = [item for item in (inst, iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)


def connect_patch(block, cells, by_name, moves):
    touched = {}
    for cell in cells:
        output = [iterm for iterm in cell.spare.getITerms() if iterm.isOutputSignal()][0]
        if is_flop(cell.kind):
            # A spare flop keeps its output net, which carries on its chain.
            cell.net = output.getNet()
        else:
            cell.net = block.findNet(cell.output) or odb.dbNet.create(block, cell.output)
            reconnect(output, cell.net)
        touched[cell.net.getName()] = cell.net
    for cell in cells:
        for pin, source in cell.inputs.items():
            iterm = cell.spare.findITerm(pin)
            if iterm is None:
                raise RuntimeError(f"{cell.spare.getMaster().getName()} has no pin {pin}")
            net = cell.nets.get(pin) or by_name[source["cell"]].net
            tie = iterm.getNet()
            if not is_tie_net(tie):
                raise RuntimeError(f"{cell.spare.getName()}/{pin} is not tied")
            touched[tie.getName()] = tie
            reconnect(iterm, net)
            touched[net.getName()] = net
    for cell in cells:
        for text in cell.drives:
            iterm = find_pin(block, text)
            touched[iterm.getNet().getName()] = iterm.getNet()
            reconnect(iterm, cell.net)
    for target, leaves in moves:
        for leaf in leaves:
            touched[leaf.getNet().getName()] = leaf.getNet()
            reconnect(leaf, by_name[target].net)
    return touched


# ============================================================================
# Branches on routed nets
# ============================================================================
# A net that only gains loads keeps its wires. Each group of new loads gets
# a net of its own that ends on a pin laid on the track just beyond a free
# end of the loaded net's wire, an end-to-end gap away, so the router lays
# only the branch and never sees the net broken. The splice then bridges
# the gap on that track and joins the branch to the net.
TAP_LAYERS  = ("M2", "M3", "M4", "M5")
TAP_PIN_UM  = 0.054
TAP_GAP_UM  = 0.070
TAP_CLEAR_UM = 0.060
CLUSTER_UM  = 6.0


def iterm_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def pin_sets(block):
    return {net.getName(): {iterm_name(iterm) for iterm in net.getITerms()} for net in block.getNets()}


def clusters_of(iterms, dbu):
    """Single-linkage groups of pins within CLUSTER_UM of each other."""
    groups = []
    for iterm in iterms:
        centre = centre_of(iterm.getInst().getBBox())
        joined = [group for group in groups
                  if any(math.dist(centre, other) <= CLUSTER_UM * dbu for _, other in group)]
        merged = [(iterm, centre)] + [member for group in joined for member in group]
        groups = [group for group in groups if group not in joined] + [merged]
    return [[iterm for iterm, _ in group] for group in groups]


def layer_shapes(block):
    """Every wire, special wire, cell and port rectangle on the tap layers."""
    found = {layer: cell_shapes(block, layer) for layer in TAP_LAYERS}
    for net in block.getNets():
        shapes = swire_shapes(net)
        if net.getWire() is not None:
            shapes += wire_shapes(net.getWire())
        for layer, x0, y0, x1, y1, _ in shapes:
            if layer in found:
                found[layer].add((x0, y0, x1, y1), (x0, y0, x1, y1))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in found:
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    found[layer.getName()].add(rect, rect)
    return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def plan_taps(block, net, gained, serial, shapes):
    """A tap pin beyond a free end of the net's wire for each group of loads."""
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    pin_length = round(TAP_PIN_UM * dbu)
    gap = round(TAP_GAP_UM * dbu)
    clear = round(TAP_CLEAR_UM * dbu)
    items = wire_items(net.getWire())
    own = {}
    for layer_name, x0, y0, x1, y1, _ in wire_shapes(net.getWire()):
        own.setdefault(layer_name, []).append((x0, y0, x1, y1))
    chosen = []
    for members in clusters_of(gained, dbu):
        centre = mean([centre_of(iterm.getInst().getBBox()) for iterm in members])
        best = None
        for item in items:
            if item[0] != "seg" or item[1] not in TAP_LAYERS:
                continue
            layer = tech.findLayer(item[1])
            spacing = layer.getSpacing()
            box = item_box(item, tech)
            horizontal = item[3] == item[5]
            axis = 0 if horizontal else 1
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            for end, direction in ((box[2 + axis], 1), (box[axis], -1)):
                # The net's own metal may reach past the segment's end.
                reach = end
                near = [other for other in own[item[1]] if other[1 - axis] < high and low < other[3 - axis]]
                changed = True
                while changed:
                    changed = False
                    for other in near:
                        if other[axis] <= reach <= other[2 + axis]:
                            far = other[2 + axis] if direction > 0 else other[axis]
                            if (far - reach) * direction > 0:
                                reach, changed = far, True
                start = reach + direction * gap
                stop = start + direction * pin_length
                zone_low, zone_high = sorted((reach + direction, stop + direction * clear))
                lateral = (low - spacing + 1, high + spacing - 1)
                zone = (zone_low, lateral[0], zone_high, lateral[1]) if horizontal \
                    else (lateral[0], zone_low, lateral[1], zone_high)
                if any(overlaps(zone, other) for other in shapes[item[1]].near(zone)):
                    continue
                pin_low, pin_high = sorted((start, stop))
                pin = (pin_low, low, pin_high, high) if horizontal else (low, pin_low, high, pin_high)
                middle = ((pin[0] + pin[2]) // 2, (pin[1] + pin[3]) // 2)
                distance = abs(middle[0] - centre[0]) + abs(middle[1] - centre[1])
                if best is None or distance < best[0]:
                    anchor = (item[2], item[3]) if (item[2 + axis] - item[4 + axis]) * direction > 0 \
                        else (item[4], item[5])
                    bridge = ("seg", item[1], anchor[0], anchor[1],
                              middle[0] if horizontal else anchor[0],
                              anchor[1] if horizontal else middle[1], None, None)
                    best = (distance, item[1], pin, zone, bridge)
        if best is None:
            return None
        chosen.append((members, best))
        shapes[best[1]].add(best[3], best[3])
    taps = []
    for members, (distance, layer_name, pin, zone, bridge) in chosen:
        name = f"eco_tap_{serial + len(taps)}"
        branch = odb.dbNet_create(block, name)
        for iterm in members:
            reconnect(iterm, branch)
        bterm = odb.dbBTerm_create(branch, name)
        bterm.setIoType("INPUT")
        bterm.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, tech.findLayer(layer_name), *pin)
        bpin.setPlacementStatus("PLACED")
        taps.append({"tap": name, "net": net.getName(), "layer": layer_name, "pin": list(pin),
                     "bridge": list(bridge), "distance_um": distance / dbu,
                     "members": [iterm_name(iterm) for iterm in members]})
    return taps


# ============================================================================
# Pin proxies
# ============================================================================
# A V1 that the router lands on an M1 pin can put its enclosure past the
# pin's end, which changes the M1 mask. So the router never reaches a pin of
# the nets that it lays: each pin is taken off its net while the route runs
# and stands in as a port on the M2 landing of its V1. The V1 is rev A's own
# where the pin had one (on its old net, or on a tie), and otherwise one
# inside the pin on an M2 track, clear of every other V1 and M2 shape. The
# splice puts the pins and their V1s back.
VIA_NAME = "VIA12"


def via_boxes(tech, via_name, x, y):
    boxes = {}
    for box in tech.findVia(via_name).getBoxes():
        boxes[box.getTechLayer().getName()] = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
    return boxes


def inside(box, rects):
    """The box lies in one of the rectangles."""
    return any(r[0] <= box[0] and box[2] <= r[2] and r[1] <= box[1] and box[3] <= r[3] for r in rects)


def new_landing(block, rects, shapes, tracks):
    """A V1 inside the pin on an M2 track, clear of other V1 and M2 shapes."""
    tech = block.getTech()
    space = {layer: tech.findLayer(layer).getSpacing() for layer in ("V1", "M2")}
    found = []
    for x0, y0, x1, y1 in rects:
        if y1 - y0 < x1 - x0:
            continue
        x = (x0 + x1) // 2
        for y in range(y0, y1 + 1):
            if y % tracks[0] not in tracks[1]:
                continue
            boxes = via_boxes(tech, VIA_NAME, x, y)
            if not inside(boxes["M1"], rects):
                continue
            clear = True
            for layer in ("V1", "M2"):
                grown = (boxes[layer][0] - space[layer], boxes[layer][1] - space[layer],
                         boxes[layer][2] + space[layer], boxes[layer][3] + space[layer])
                if any(overlaps(grown, other) for other in shapes[layer].near(grown)):
                    clear = False
            if clear:
                found.append((abs(y - (y0 + y1) // 2), x, y))
    return min(found)[1:] if found else None


def plan_proxies(block, nets, pins_before, serial):
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    old_net = {}
    for net_name, members in pins_before.items():
        for member in members:
            old_net[member] = net_name
    shapes = {"V1": Buckets(), "M2": Buckets()}
    for net in block.getNets():
        found = swire_shapes(net) + (wire_shapes(net.getWire()) if net.getWire() is not None else [])
        for layer, x0, y0, x1, y1, _ in found:
            if layer in shapes:
                shapes[layer].add((x0, y0, x1, y1), (x0, y0, x1, y1))
    grid = block.findTrackGrid(tech.findLayer("M2"))
    period = 270 if dbu == 1000 else round(0.270 * dbu)
    tracks = (period, {y % period for y in grid.getGridY()})
    items_of = {}
    proxies = []
    for net in nets:
        for iterm in list(net.getITerms()):
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = iterm_name(iterm)
            inst = iterm.getInst()
            rects = [placed_box(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()
                     if box.getTechLayer() is not None and box.getTechLayer().getName() == "M1"]
            landings = []
            source = old_net.get(name)
            if source is not None:
                if source not in items_of:
                    wire = block.findNet(source).getWire()
                    items_of[source] = wire_items(wire) if wire is not None else []
                for item in items_of[source]:
                    if item[0] == "via" and item[1] == "M1":
                        m1 = via_boxes(tech, item[4], item[2], item[3])["M1"]
                        if any(overlaps(m1, rect) for rect in rects):
                            landings.append((item[2], item[3], item[4], "rev A"))
            if not landings:
                point = new_landing(block, rects, shapes, tracks)
                if point is None:
                    raise RuntimeError(f"{name}: no V1 landing inside the pin")
                landings.append((*point, VIA_NAME, "new"))
                for layer, box in via_boxes(tech, VIA_NAME, *point).items():
                    if layer in shapes:
                        shapes[layer].add(box, box)
            port = f"eco_pin_{serial + len(proxies)}"
            reconnect_off(iterm)
            held = net.isDoNotTouch()
            net.setDoNotTouch(False)
            bterm = odb.dbBTerm_create(net, port)
            bterm.setIoType("INOUT")
            bterm.setSigType("SIGNAL")
            bpin = odb.dbBPin_create(bterm)
            for x, y, via_name, _ in landings:
                odb.dbBox_create(bpin, tech.findLayer("M2"), *via_boxes(tech, via_name, x, y)["M2"])
            bpin.setPlacementStatus("PLACED")
            net.setDoNotTouch(held)
            proxies.append({"port": port, "net": net.getName(), "pin": name,
                            "vias": [list(landing) for landing in landings]})
    return proxies


# ============================================================================
# Pin access inside the pins
# ============================================================================
# The router lands a V1 anywhere on a pin, up to its very end, and the
# via's M1 enclosure then reaches past the pin: new M1. For the routing
# session, the instances on nets that are routed again take clones of their
# masters whose pins on those nets are shrunk by the enclosure: vertical
# rectangles lose the enclosure's half height at each end, wider ones its
# half width at each side, rectangles lower than the enclosure go, and so
# do short ones where a long one is left. A V1 on a clone's pin then
# has its enclosure inside the real pin. The clones go on in a database
# without a timing session (access), since a timing session cannot swap to
# a master without Liberty, and the splice puts the real masters back.
ACCESS_LIB = "pbr_pin_access"
ACCESS_LIB_NAME = "pbr_pin_access.lef"  # read_lef names the library by its file


def shrunk_rects(rects, half_x, half_y, width):
    kept = []
    for x0, y0, x1, y1 in rects:
        if x1 - x0 > width:
            x0, x1 = x0 + half_x, x1 - half_x
        y0, y1 = y0 + half_y, y1 - half_y
        if x1 > x0 and y1 > y0:
            kept.append((x0, y0, x1, y1))
    # On a short rectangle the router can land at the pin's side (a V1 half
    # off the pin): such rectangles go where a longer one is left. A pin one
    # grid step narrower has no access point at all (DRT-0073).
    long = [rect for rect in kept if rect[3] - rect[1] >= 4 * half_y]
    return long or kept


def lef_rect(layer, box, dbu):
    return f"      LAYER {layer} ;\n        RECT " + " ".join(f"{value / dbu:.4f}" for value in box) + " ;\n"


def master_box(inst, box):
    """A block rectangle in the instance's master, by its orientation (the
    inverse of placed_box)."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    x0, y0, x1, y1 = box[0] - left, box[1] - bottom, box[2] - left, box[3] - bottom
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (x0, y0, x1, y1)


def kept_landings(inst, iterm):
    """M1 shapes of the pin's net's kept wire (the V1 enclosures on the
    pin) that touch the pin, in the master's frame."""
    wire = iterm.getNet().getWire()
    if wire is None:
        return []
    pin_rects = [placed_box(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()
                 if box.getTechLayer() is not None and box.getTechLayer().getName() == "M1"]
    found = []
    for layer, x0, y0, x1, y1, _ in wire_shapes(wire):
        if layer == "M1" and any(overlaps((x0, y0, x1, y1), rect) for rect in pin_rects):
            found.append(master_box(inst, (x0, y0, x1, y1)))
    return sorted(set(found))


def plan_access_clones(block, net_names, work, kept_names=()):
    """Writes pin_access.lef (clone masters) and pin_access.txt
    (instance, clone, master) for the routing session. Pins on the routed
    nets are shrunk; pins on nets that keep their wires (kept_names) are
    shrunk too, but keep the M1 of their kept V1 landings, so that the
    router's repair can move such a landing only onto the shrunk pin and
    still finds the kept wire joined to the pin."""
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    enclosure = via_boxes(tech, VIA_NAME, 0, 0)["M1"]
    half_x, half_y = (enclosure[2] - enclosure[0]) // 2, (enclosure[3] - enclosure[1]) // 2
    width = tech.findLayer("M1").getWidth()
    routed = set(net_names) | set(kept_names)
    kept = set(kept_names)
    clones, swaps, kept_whole, landings = {}, [], [], {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        iterms = [iterm for iterm in inst.getITerms()
                  if iterm.getNet() is not None and iterm.getNet().getName() in routed
                  and iterm.getSigType() not in ("POWER", "GROUND")]
        if not iterms:
            continue
        pins = sorted(iterm.getMTerm().getName() for iterm in iterms)
        extra = tuple(sorted((iterm.getMTerm().getName(), tuple(kept_landings(inst, iterm)))
                             for iterm in iterms if iterm.getNet().getName() in kept))
        key = (master.getName(), tuple(pins), extra)
        if key not in clones:
            clones[key] = f"{master.getName()}_PA{len(clones)}"
        swaps.append((inst.getName(), clones[key], master.getName()))
        landings[inst.getName()] = sum(len(boxes) for _, boxes in extra)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
    for (master_name, pins, extra), clone in sorted(clones.items(), key=lambda item: item[1]):
        master = masters[master_name]
        extra = dict(extra)
        lines += [f"MACRO {clone}", "  CLASS CORE ;", "  ORIGIN 0 0 ;",
                  f"  SIZE {master.getWidth() / dbu:.4f} BY {master.getHeight() / dbu:.4f} ;",
                  "  SYMMETRY X Y ;", f"  SITE {master.getSite().getName()} ;"]
        for mterm in master.getMTerms():
            lines += [f"  PIN {mterm.getName()}", f"    DIRECTION {mterm.getIoType()} ;",
                      f"    USE {mterm.getSigType()} ;"]
            for mpin in mterm.getMPins():
                lines.append("    PORT")
                boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                         for box in mpin.getGeometry() if box.getTechLayer() is not None]
                if mterm.getName() in pins:
                    m1 = [box for layer, box in boxes if layer == "M1"]
                    small = shrunk_rects(m1, half_x, half_y, width)
                    if m1 and not small:
                        kept_whole.append(f"{master_name}/{mterm.getName()}")
                        small = m1
                    small = small + [box for box in extra.get(mterm.getName(), ()) if box not in small]
                    boxes = [(layer, box) for layer, box in boxes if layer != "M1"] + [("M1", box) for box in small]
                lines += [lef_rect(layer, box, dbu).rstrip("\n") for layer, box in boxes]
                lines.append("    END")
            lines.append(f"  END {mterm.getName()}")
        obstructions = [box for box in master.getObstructions() if box.getTechLayer() is not None]
        if obstructions:
            lines.append("  OBS")
            lines += [lef_rect(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                               dbu).rstrip("\n") for box in obstructions]
            lines.append("  END")
        lines += [f"END {clone}", ""]
    lines.append("END LIBRARY")
    with open(os.path.join(work, f"{ACCESS_LIB}.lef"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, f"{ACCESS_LIB}.txt"), "w") as handle:
        handle.write("".join(f"{inst} {clone} {master}\n" for inst, clone, master in swaps))
    print(f"access    {sum(landings.values())} M1 shapes of kept wires stay on {sum(1 for n in landings.values() if n)} "
          f"instances' pins of nets that keep their wires")
    print(f"access    {len(swaps)} instances on {len(clones)} clone masters with pins shrunk by "
          f"({half_x / dbu:.4f}, {half_y / dbu:.4f}) um" + (f"; kept whole: {' '.join(sorted(set(kept_whole)))}"
                                                           if kept_whole else ""))


def swap_masters(block, swaps, clone_lib, back):
    """Clones on (back False) or real masters back (back True), in a
    database without a timing session, whose callbacks want Liberty."""
    db = block.getDb()
    for inst_name, clone_name, master_name in swaps:
        inst = block.findInst(inst_name)
        master = db.findMaster(master_name) if back else clone_lib.findMaster(clone_name)
        if inst is None or master is None:
            raise RuntimeError(f"pin access: no instance {inst_name} or master {master_name if back else clone_name}")
        held = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        if not inst.swapMaster(master):
            raise RuntimeError(f"pin access: {inst_name} does not take {master.getName()}")
        inst.setDoNotTouch(held)


def read_swaps(work):
    with open(os.path.join(work, f"{ACCESS_LIB}.txt")) as handle:
        return [line.split() for line in handle if line.strip()]


def access(args):
    """The connected database with the clones on, for the routing session."""
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(args.work, "eco_connected.odb"))
    clone_lib = odb.read_lef(database, os.path.join(args.work, f"{ACCESS_LIB}.lef"))
    if clone_lib is None or clone_lib.getName() != ACCESS_LIB_NAME:
        raise RuntimeError(f"pin access: {ACCESS_LIB}.lef gave no library {ACCESS_LIB_NAME}")
    swaps = read_swaps(args.work)
    block = database.getChip().getBlock()
    swap_masters(block, swaps, clone_lib, back=False)
    # The router's repair takes up any ROUTED wire near a violation, also on
    # nets that the patch does not touch, and lands their V1s on real pins,
    # up to a pin's end (the rebuild's net1346 at _25164_/A2), or routes a
    # net that keeps its wire for a branch anew, away from the free end that
    # its bridge starts from (the rebuild's _00140_, open at sign-off). So
    # every wire but those of the nets that the route lays afresh goes FIXED
    # for the route, which the router neither rips up nor writes back; the
    # splice makes them ROUTED again.
    with open(os.path.join(args.work, "route_nets.txt")) as handle:
        routed = set(handle.read().split())
    fixed = 0
    for net in block.getNets():
        if net.getName() not in routed and net.getWire() is not None:
            write_items(net, wire_items(net.getWire()), "FIXED")
            fixed += 1
    out = os.path.join(args.work, "eco_access.odb")
    odb.write_db(database, out)
    print(f"access    {len(swaps)} instances on clones, {fixed} nets' wires FIXED, written {out}")
    return 0


def reconnect_off(iterm):
    """Take a pin off its net; spares and ties are dont_touch, so lift it meanwhile."""
    inst, net = iterm.getInst(), iterm.getNet()
    held = [item for item in (inst, net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    iterm.disconnect()
    for item in held:
        item.setDoNotTouch(True)


# ============================================================================
# Apply
# ============================================================================
def tcl(design, command):
    return design.evalTclString(command)


def apply(args):
    os.makedirs(args.work, exist_ok=True)
    with open(args.patch, "rb") as handle:
        patch = tomllib.load(handle)
    name = os.path.splitext(os.path.basename(args.patch))[0]

    # Open
    openroad.set_thread_count(int(os.environ.get("THREADS", "2")))
    tech = Tech()
    design = Design(tech)
    tcl(design, f"set input_db {args.db}; set corners slow; set skip_sdc 1; source {FLOW_DIR}/open.tcl")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    before = snapshot(block)
    spares = free_spares(block)
    print(f"free spares: " + ", ".join(f"{kind} {len(members)}" for kind, members in sorted(spares.items())))

    # Reports before the patch
    groups = patch.get("near", {})
    survey(block, groups, spares)
    tie_report(block)
    clock_report(block, spares)

    # Spares for the patch
    moves = resolve_moves(block, patch)
    moved_drivers = {leaf.getInst().getName() for _, leaves in moves for leaf in leaves}
    signals = resolve_signals(block, patch, moved_drivers)
    cells = [Cell(entry) for entry in patch["cell"]]
    # A patch whose inputs are tapped beside existing logic anchors every
    # cell there alone (anchors = "near"), not at the inputs' drivers.
    by_name = resolve(block, cells, groups, signals, patch.get("anchors") == "near")
    place_targets(cells)
    choose_spares(cells, spares)
    print(f"\n{'patch cell':<16} {'kind':<10} {'spare':<22} {'x um':>7} {'y um':>7} {'off um':>7}")
    for cell in cells:
        x, y = centre_of(cell.spare.getBBox())
        print(f"{cell.name:<16} {cell.kind:<10} {cell.spare.getName():<22} {x / dbu:7.2f} {y / dbu:7.2f} "
              f"{math.dist((x, y), cell.target) / dbu:7.2f}"
              + (f"  clock {cell.spare.findITerm('CLK').getNet().getName()}: {clock_leaf(cell.spare)}"
                 if cell.spare.findITerm("CLK") is not None else ""))
    if args.plan:
        return 0

    # Connect and route
    layers = f"{os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']}"
    clock_layers = os.environ.get("CLOCK_LAYERS", "")
    tcl(design, f"set_routing_layers -signal {layers}" + (f" -clock {clock_layers}" if clock_layers else ""))
    start = time.time()
    if not args.route_later:
        tcl(design, "global_route -start_incremental")
    pins_before = pin_sets(block)
    touched = connect_patch(block, cells, by_name, moves)
    reported = sorted(touched)
    taps = []
    if args.route_later:
        # Nets that lose a pin (ties, moved loads) and new nets are routed
        # whole; nets that only gain loads get branches.
        branch = []
        for net_name, net in sorted(touched.items()):
            now = {iterm_name(iterm): iterm for iterm in net.getITerms()}
            before_pins = pins_before.get(net_name, set())
            gained = [iterm for key, iterm in sorted(now.items()) if key not in before_pins]
            lost = before_pins - set(now)
            if gained and not lost and net.getWire() is not None and net_name in pins_before:
                branch.append((net, gained))
        shapes = layer_shapes(block) if branch else None
        for net, gained in list(branch):
            found = plan_taps(block, net, gained, len(taps), shapes)
            if found is None:
                # No wire end with room on its track: routed whole.
                print(f"  {net.getName()}: no free wire end for a tap, routed whole")
                branch.remove((net, gained))
                continue
            taps += found
            del touched[net.getName()]
            for tap in found:
                touched[tap["tap"]] = block.findNet(tap["tap"])
        print(f"\nbranches: {len(branch)} nets keep their wires, with {len(taps)} taps")
        for tap in taps:
            print(f"  {tap['tap']:<12} on {tap['net']:<24} {tap['layer']} pin at "
                  f"({(tap['pin'][0] + tap['pin'][2]) / 2 / dbu:.3f}, {(tap['pin'][1] + tap['pin'][3]) / 2 / dbu:.3f}) um, "
                  f"{tap['distance_um']:.2f} um from {len(tap['members'])} loads")
        with open(os.path.join(args.work, "taps.json"), "w") as handle:
            json.dump(taps, handle, indent=1)
    extra = {}
    # Untouched nets that the patch's route would short (the patch lists
    # them from a first route's violations) lose their wires too.
    for net_name in list(args.reroute) + patch.get("reroute", {}).get("nets", []):
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"no net {net_name} to route again")
        extra[net_name] = net
    print(f"\ntouched nets: {len(touched)} (" + " ".join(sorted(touched)) + ")")
    with open(os.path.join(args.work, "route_nets.txt"), "w") as handle:
        handle.write("".join(f"{net_name}\n" for net_name in sorted(list(touched) + list(extra))))
    if args.route_later:
        # The nets that keep their wires and get branches are cloned too:
        # the router's repair can take up their wires near the new ones
        # (R21's top: a V1 on _04651_'s driver moved to the pin's end), and
        # their kept V1 landings stay on the pins (R22's top: the router
        # found a kept wire cut from a shrunk pin, DRT-0206).
        plan_access_clones(block, list(touched) + list(extra), args.work,
                           kept_names=[net.getName() for net, _ in branch])
    if not args.route_later:
        for net in list(touched.values()) + list(extra.values()):
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        tcl(design, "global_route -end_incremental -allow_congestion")
    grouted = time.time()

    if args.route_later:
        proxies = []
        if args.pin_proxies:
            proxies = plan_proxies(block, list(touched.values()) + list(extra.values()), pins_before, 0)
        with open(os.path.join(args.work, "proxies.json"), "w") as handle:
            json.dump(proxies, handle, indent=1)
        landed = {}
        for proxy in proxies:
            for via in proxy["vias"]:
                landed[via[3]] = landed.get(via[3], 0) + 1
        if args.pin_proxies:
            print(f"proxies   {len(proxies)} pins stand in as ports on their V1 landings ("
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(landed.items())) + ")")

    # The tree's non-default rules make the router judge their untouched
    # wires afresh against the rails, as in the flow's ECO stage.
    for net in block.getNets():
        if net.getNonDefaultRule() is not None:
            net.setNonDefaultRule(None)

    # Spares used
    used = os.path.join(args.work, "spares_used.txt")
    with open(used, "w") as handle:
        handle.write(f"# spares used by {args.patch}: instance, kind, patch cell\n")
        handle.write("".join(f"{cell.spare.getName()} {cell.kind} {cell.name}\n" for cell in cells))
    with open(os.path.join(args.work, "touched_nets.txt"), "w") as handle:
        handle.write("".join(f"{net_name} {'new' if net_name.startswith('eco_') else 'loaded'}\n"
                             for net_name in reported if not re.fullmatch(r"spare_\d+_low", net_name))
                     + "".join(f"{net_name} rerouted\n" for net_name in sorted(extra)))

    # In Python mode the router keeps to one thread, so both routes can run
    # in a Tcl session of its own on the connected database, which takes
    # the touched nets' wires off between its incremental global routes.
    if args.route_later:
        output_db = os.path.join(args.work, "eco_connected.odb")
        tcl(design, f"write_db {output_db}")
        print(f"\nroute        left to a session of its own (route_nets.txt)")
        print(f"written      {output_db}, {used}")
        return 0

    # The router can stop on an untouched pin without an access point
    # (DRT-1231). That pin's net then loses its wires and the route runs
    # again; such nets can also be given up front with --reroute.
    drc_report = os.path.join(args.work, "reports", "eco_drc.rpt")
    os.makedirs(os.path.dirname(drc_report), exist_ok=True)
    for attempt in range(3):
        status = tcl(design, f"set failed [catch {{detailed_route -output_drc {drc_report} "
                             '-droute_end_iter 64 -verbose 1} message]; format "%s %s" $failed $message')
        failed, _, message = status.partition(" ")
        if failed == "0":
            break
        pins = re.findall(r"Pin (\S+) does not have access point", message)
        if not pins or attempt == 2:
            raise RuntimeError(f"detailed route stopped: {message}")
        for pin in pins:
            inst_name, pin_name = pin.rsplit("/", 1)
            net = block.findInst(inst_name).findITerm(pin_name).getNet()
            print(f"route again: {net.getName()}, for {pin} without access point")
            extra[net.getName()] = net
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
    finished = time.time()
    with open(drc_report) as handle:
        drc_count = sum(1 for line in handle if line.startswith("violation type"))

    # Results
    output_db = os.path.join(args.work, "eco.odb")
    tcl(design, f"write_db {output_db}")

    after = snapshot(block)
    failures = compare(before, after, block)
    kinds = {}
    for cell in cells:
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    print(f"\nspares used  {len(cells)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"touched nets {len(touched)}, and {len(extra)} untouched nets routed again"
          + (f" ({' '.join(sorted(extra))})" if extra else ""))
    print(f"route        {finished - start:.0f} s wall ({grouted - start:.0f} s global, "
          f"{finished - grouted:.0f} s detailed)")
    print(f"DRC          {drc_count} after detailed route ({drc_report})")
    print(f"written      {output_db}, {used}")

    if args.timing:
        timing(design, cells, touched)
    print(f"\n{'FAIL' if failures else 'PASS'}  below V1: " + (", ".join(failures) if failures else "no change"))
    return 1 if failures else 0


def timing(design, cells, touched):
    """Setup at the slow corner through the new and the loaded nets."""
    tcl(design, f"read_sdc $::env(SDC_FUNC); set_propagated_clock [all_clocks]")
    tcl(design, "define_process_corner -ext_model_index 0 X; "
                "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules")
    print(f"\n{'net':<44} {'role':<8} {'slack ps':>9}  endpoint")
    outputs = {cell.net.getName() for cell in cells}
    for net_name in sorted(touched):
        if re.fullmatch(r"spare_\d+_low", net_name):
            continue
        role = "new" if net_name in outputs else "loaded"
        result = tcl(design, f"""
            set paths [find_timing_paths -through [get_nets {{{net_name}}}] -path_delay max]
            if {{[llength $paths] == 0}} {{
              set result "none -"
            }} else {{
              set path [lindex $paths 0]
              set result "[format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
            }}
            set result
        """)
        slack, _, endpoint = result.partition(" ")
        print(f"{net_name:<44} {role:<8} {slack:>9}  {endpoint}")
    for cell in cells:
        if cell.kind.startswith("SDF"):
            tcl(design, f"report_checks -to [get_pins {{{cell.spare.getName()}/D}}] -path_delay max "
                        f"-fields {{slew cap fanout}} -digits 1")


# ============================================================================
# Compare
# ============================================================================
def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def compare_files(args):
    reference = snapshot(read_database(args.reference))
    revised_block = read_database(args.revised)
    failures = compare(reference, snapshot(revised_block), revised_block)
    print(f"{'FAIL' if failures else 'PASS'}  below V1 {args.revised} against {args.reference}: "
          + (", ".join(failures) if failures else "no change"))
    return 1 if failures else 0


def finish(args):
    """Below-V1 comparison and slow-corner timing of a routed ECO database."""
    reference = snapshot(read_database(args.reference))
    tech = Tech()
    design = Design(tech)
    tcl(design, f"set input_db {args.routed}; set corners slow; set skip_sdc 1; source {FLOW_DIR}/open.tcl")
    block = design.getBlock()
    failures = compare(reference, snapshot(block), block)
    with open(args.touched) as handle:
        touched = dict(line.split() for line in handle if line.strip())
    # Untouched nets that the route took up again (DRT-1231) must have wires too.
    if args.rerouted:
        with open(args.rerouted) as handle:
            touched.update(dict(line.split() for line in handle if line.strip()))

    # Every touched net must have come out of the route with wires.
    bare = [name for name in touched
            if block.findNet(name) is not None and block.findNet(name).getWire() is None]
    print(f"\nwires     {len(touched) - len(bare)} of {len(touched)} touched and rerouted nets routed"
          + (f", none on {' '.join(bare[:10])}" if bare else ""))
    if bare:
        failures.append("touched nets without wires")
    tcl(design, "read_sdc $::env(SDC_FUNC); set_propagated_clock [all_clocks]")
    tcl(design, "define_process_corner -ext_model_index 0 X; "
                "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules")
    print(f"\n{'net':<44} {'role':<8} {'setup ps':>9} {'hold ps':>9}  endpoint (setup)")
    for net_name, role in sorted(touched.items()):
        result = tcl(design, f"""
            set result ""
            foreach delay {{max min}} {{
              set paths [find_timing_paths -through [get_nets {{{net_name}}}] -path_delay $delay]
              if {{[llength $paths] == 0}} {{
                append result " - -"
              }} else {{
                set path [lindex $paths 0]
                append result " [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
              }}
            }}
            string trim $result
        """)
        setup, setup_end, hold, _ = (result.split() + ["-"] * 4)[:4]
        print(f"{net_name:<44} {role:<8} {setup:>9} {hold:>9}  {setup_end}")
    print(f"\n{'FAIL' if failures else 'PASS'}  below V1: " + (", ".join(failures) if failures else "no change"))
    return 1 if failures else 0


# ============================================================================
# Splice
# ============================================================================
def pin_boxes(block, layer_name):
    """Signal pins' rectangles on one layer, with their instance terminals."""
    boxes = Buckets()
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        placed = placed_box(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        boxes.add(placed, (placed, iterm))
    return boxes


def across_pin(tap, tech):
    """The bridge from the loaded net's free end runs on across the whole
    tap pin, since the branch's route can join the pin anywhere on it."""
    kind, layer, x0, y0, x1, y1, ext0, ext1 = tap["bridge"]
    half = tech.findLayer(layer).getWidth() // 2
    pin = tap["pin"]
    if y0 == y1:
        x1 = pin[0] + half if x1 < x0 else pin[2] - half
    else:
        y1 = pin[1] + half if y1 < y0 else pin[3] - half
    return (kind, layer, x0, y0, x1, y1, ext0, ext1)


def meets(bridge, wire, tech):
    """The bridge overlaps a shape of the wire (the branch's, or the kept
    wire of the net that it joins) on its layer."""
    _, layer, x0, y0, x1, y1, _, _ = bridge
    half = tech.findLayer(layer).getWidth() // 2
    box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
    return any(name == layer and overlaps(box, (a, b, c, d)) for name, a, b, c, d, _ in wire_shapes(wire))


def splice(args):
    """Bridge each routed branch to its net, and put back rev A's M1
    enclosures that the route took away from pins, as patches on the pins'
    nets."""
    reference_block = read_database(args.reference)
    reference = snapshot(reference_block)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.routed)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(args.taps) as handle:
        taps = json.load(handle)
    failures = []

    # The wires that the route kept, FIXED for it, ROUTED again, and each
    # the same as rev A's, op for op.
    unfixed = 0
    for net in block.getNets():
        if net.getWire() is None or wire_type(net.getWire()) != "FIXED":
            continue
        write_items(net, wire_items(net.getWire()))
        unfixed += 1
        old = reference_block.findNet(net.getName())
        if old is None or old.getWire() is None or wire_ops(old.getWire()) != wire_ops(net.getWire()):
            failures.append(f"{net.getName()}: kept wire is not rev A's")
    print(f"kept      {unfixed} nets' wires back from FIXED to ROUTED, each compared with rev A's")

    # Real masters back, and the clones' library gone
    clone_lib = database.findLib(ACCESS_LIB_NAME)
    if clone_lib is None:
        raise RuntimeError(f"no library {ACCESS_LIB_NAME} in {args.routed}")
    swaps = read_swaps(os.path.dirname(args.taps))
    swap_masters(block, swaps, clone_lib, back=True)
    if any(master.getLib().getName() == ACCESS_LIB_NAME for master in (inst.getMaster() for inst in block.getInsts())):
        raise RuntimeError("pin access: an instance still has a clone master")
    odb.dbLib_destroy(clone_lib)
    print(f"access    {len(swaps)} instances back on their masters, {ACCESS_LIB} removed")

    # Pins back on their nets, with their V1s
    with open(args.proxies) as handle:
        proxies = json.load(handle)
    for proxy in proxies:
        net = block.findNet(proxy["net"])
        inst_name, pin_name = proxy["pin"].rsplit("/", 1)
        iterm = block.findInst(inst_name).findITerm(pin_name)
        bterm = block.findBTerm(proxy["port"])
        if net is None or iterm is None or bterm is None:
            raise RuntimeError(f"{proxy['port']}: net, pin or port missing")
        held = net.isDoNotTouch()
        net.setDoNotTouch(False)
        odb.dbBTerm_destroy(bterm)
        net.setDoNotTouch(held)
        reconnect(iterm, net)
        if net.getWire() is None:
            failures.append(f"{proxy['net']} not routed")
            continue
        write_items(net, wire_items(net.getWire()) + [("via", "M1", x, y, via_name)
                                                     for x, y, via_name, _ in proxy["vias"]])
    print(f"pins      {len(proxies)} back on their nets")

    # Branches
    for tap in taps:
        net, branch = block.findNet(tap["net"]), block.findNet(tap["tap"])
        if net is None or branch is None:
            raise RuntimeError(f"{tap['tap']}: net {tap['net']} or its branch is missing")
        if branch.getWire() is None:
            failures.append(f"{tap['tap']} not routed")
            continue
        bridge = tuple(tap["bridge"]) if args.fault_short_bridge else across_pin(tap, block.getTech())
        if not meets(bridge, branch.getWire(), block.getTech()):
            failures.append(f"{tap['tap']}: the bridge does not meet the branch's wire")
        if net.getWire() is None or not meets(bridge, net.getWire(), block.getTech()):
            failures.append(f"{tap['tap']}: the bridge does not meet {tap['net']}'s kept wire")
        items = wire_items(net.getWire()) + [bridge]
        items += wire_items(branch.getWire())
        write_items(net, items)
        for iterm in list(branch.getITerms()):
            reconnect(iterm, net)
        bterm = block.findBTerm(tap["tap"])
        odb.dbBTerm_destroy(bterm)
        odb.dbNet_destroy(branch)
    print(f"branches  {len(taps)} joined")

    # M1 enclosures taken away from pins
    restored = 0
    after = snapshot(block)
    _, _, _, _, outside = mask_changes(reference, after, block, "M1")
    pins = pin_boxes(block, "M1")
    patches = {}
    for label, key, nets, pieces in outside:
        if label != "removed":
            continue
        box = key[1:]
        owners = {iterm.getNet().getName(): iterm for placed, iterm in pins.near(box)
                  if placed[0] <= box[2] and box[0] <= placed[2] and placed[1] <= box[3] and box[1] <= placed[3]}
        if len(owners) != 1:
            failures.append(f"M1 {box} touches pins of {sorted(owners) or 'no net'}")
            continue
        net_name, iterm = next(iter(owners.items()))
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        patches.setdefault(net_name, []).append(("rect", "M1", x, y, box[0] - x, box[1] - y, box[2] - x, box[3] - y))
        print(f"  M1 ({', '.join(f'{value / dbu:.3f}' for value in box)}) um was on {' '.join(nets)}, "
              f"back as a patch on {net_name} at {iterm_name(iterm)}")
    for net_name, items in patches.items():
        net = block.findNet(net_name)
        write_items(net, (wire_items(net.getWire()) if net.getWire() is not None else []) + items)
        restored += len(items)
    print(f"M1        {restored} enclosures put back as patches")

    odb.write_db(database, args.out)
    print(f"written   {args.out}")
    for failure in failures:
        print(f"FAIL  splice: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("apply")
    run.add_argument("--db", required=True)
    run.add_argument("--patch", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--timing", action="store_true")
    run.add_argument("--plan", action="store_true", help="choose the spares and stop")
    run.add_argument("--reroute", nargs="*", default=[], help="untouched nets to route again")
    run.add_argument("--route-later", action="store_true", help="write the connected database and stop")
    run.add_argument("--pin-proxies", action="store_true", help="route to ports on the pins' V1 landings")
    done = commands.add_parser("finish")
    done.add_argument("--reference", required=True)
    done.add_argument("--routed", required=True)
    done.add_argument("--touched", required=True)
    done.add_argument("--rerouted", help="nets that the route took up again")
    join = commands.add_parser("splice")
    join.add_argument("--reference", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--taps", required=True)
    join.add_argument("--proxies", required=True)
    join.add_argument("--out", required=True)
    join.add_argument("--fault-short-bridge", action="store_true",
                      help="bridge only to the tap pin's centre, as R19's first splice did")
    clones = commands.add_parser("access")
    clones.add_argument("--work", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--reference", required=True)
    check.add_argument("--revised", required=True)
    args = parser.parse_args()
    commands = {"access": access, "apply": apply, "compare": compare_files, "finish": finish, "splice": splice}
    sys.exit(commands[args.command](args))


if __name__ == "__main__":
    main()
