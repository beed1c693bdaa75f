# ============================================================================
# odb_common.py : database helpers shared by the floorplan and scan steps
# ============================================================================

import os
import re

import odb
from openroad import Design, Tech


_tech = None


def open_design(path):
    """Read a database and return the design and its block."""
    # The technology object must outlive the design, or the read crashes.
    global _tech
    _tech = Tech()
    design = Design(_tech)
    design.readDb(path)
    return design, design.getBlock()


def build_path(name):
    return os.path.join(os.environ["BUILD_DIR"], name)


def bus_key(name):
    """Sort key that keeps bus bits in numeric order."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(block, *patterns):
    """Block terminals whose names match any of the patterns, in bus order."""
    found = [term for term in block.getBTerms()
             if any(re.fullmatch(pattern, term.getName()) for pattern in patterns)]
    return sorted(found, key=lambda term: bus_key(term.getName()))


def stream_order(terms, width_by_base, streams):
    """Interleave packed buses by stream: every field of stream 0, then 1.

    width_by_base maps a bus name to its width per stream; a bus of 'streams'
    single bits (valid, ready) has width 1.
    """
    ordered = []
    for stream in range(streams):
        for base, width in width_by_base.items():
            for term in terms:
                name, index = bus_key(term.getName())
                if name == base and stream * width <= index < (stream + 1) * width:
                    ordered.append(term)
    missing = [term.getName() for term in terms if term not in ordered]
    if missing:
        raise RuntimeError(f"ports outside the stream layout: {missing[:5]}")
    return ordered


def track_positions(block, layer_name, vertical_pins):
    """Track coordinates across which pins on this layer can be spread."""
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if vertical_pins:
        return layer, grid.getGridX()
    return layer, grid.getGridY()


def place_edge_pins(block, terms, edge, start, end, layer_name, depth_um=0.24):
    """Spread terminals evenly along one die edge between start and end (DBU).

    The order of terms runs west to east on horizontal edges and south to
    north on vertical edges. Each pin sits on a track of its layer.
    """
    if not terms:
        return
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    vertical_pins = edge in ("south", "north")
    layer, tracks = track_positions(block, layer_name, vertical_pins)
    tracks = [t for t in tracks if start <= t <= end]
    if len(tracks) < len(terms):
        raise RuntimeError(f"{len(terms)} pins do not fit on {len(tracks)} tracks of the {edge} edge")

    half = layer.getWidth() // 2
    depth = int(depth_um * dbu)
    step = len(tracks) / len(terms)
    for position, term in enumerate(terms):
        track = tracks[int((position + 0.5) * step)]
        pins = term.getBPins()
        pin = pins[0] if pins else odb.dbBPin.create(term)
        for box in pin.getBoxes():
            odb.dbBox.destroy(box)
        if edge == "west":
            box = (die.xMin(), track - half, die.xMin() + depth, track + half)
        elif edge == "east":
            box = (die.xMax() - depth, track - half, die.xMax(), track + half)
        elif edge == "south":
            box = (track - half, die.yMin(), track + half, die.yMin() + depth)
        else:
            box = (track - half, die.yMax() - depth, track + half, die.yMax())
        odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def macro_pin_edge(inst):
    """Die side that a macro's signal pins face after its orientation."""
    master = inst.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append((box.xMin() + box.xMax()) / 2)
    west_in_master = sum(xs) / len(xs) < master.getWidth() / 2
    mirrored_x = inst.getOrient() in ("MY", "R180")
    return "west" if west_in_master != mirrored_x else "east"


def report_macros(block, path):
    """Append each macro's place, orientation and pin side to a report."""
    dbu = block.getDbUnitsPerMicron()
    with open(path, "a") as handle:
        handle.write("\nmacro                                      master              x       y   orient  pins\n")
        for inst in sorted(block.getInsts(), key=lambda i: (i.getBBox().yMin(), i.getBBox().xMin())):
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            handle.write(f"{inst.getName():<42} {inst.getMaster().getName():<17} {box.xMin() / dbu:7.2f} "
                         f"{box.yMin() / dbu:7.2f}   {inst.getOrient():<6}  "
                         f"{macro_pin_edge(inst) if inst.getMaster().getName().startswith('fake') else ''}\n")
