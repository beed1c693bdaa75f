# ============================================================================
# floorplan_pbr_top.py : partition columns, centre column and pin edges
# ============================================================================

import os
import re

import odb

from odb_common import build_path, bus_key, open_design, place_edge_pins, ports, report_macros, track_positions

design, block = open_design(build_path("2_1_floorplan.odb"))
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site = int(0.054 * dbu)
row = int(0.270 * dbu)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
def instance(name):
    inst = block.findInst(name)
    if inst is None or not inst.getMaster().isBlock():
        raise RuntimeError(f"no partition {name}")
    return inst


slices = [instance(f"u_slice{index}") for index in range(4)]
rebind = instance("u_rebind")

# Column A (west) holds slices 0 and 1, column B (east) slices 2 and 3, with
# the logic channel between the rows. Slices 1 and 3 are mirrored about x,
# so every slice's control edge faces the channel. The controller stands at
# the south of the centre column, next to the completion pins, and the
# register block fills the north of the centre column.
# A strip of rows stays free between each slice column and the die edge
# for the top's own host and decision port registers.
# The controller's north edge is level with the south slice row, so its
# spine pins meet the channel and the height it lacks against a slice
# becomes the strip for the completion port registers beneath it. On the
# core edge it would leave those registers no rows, and their 400 or so
# wires only the 2 um margin below it.
width = slices[0].getMaster().getWidth()
height = slices[0].getMaster().getHeight()
strip = int(float(os.environ["PORT_STRIP_UM"]) * dbu)
west = core.xMin() + strip
west -= (west - core.xMin()) % site
east = core.xMax() - width - strip
east -= (east - core.xMin()) % site
north = core.yMax() - height
north -= (north - core.yMin()) % row
south = core.yMin()
plan = [
    (slices[0], west, north, "R0"),
    (slices[1], west, south, "MX"),
    (slices[2], east, north, "R0"),
    (slices[3], east, south, "MX"),
]
centre_x = (core.xMin() + core.xMax() - rebind.getMaster().getWidth()) // 2
centre_x -= (centre_x - core.xMin()) % site
completion_y = south + height - rebind.getMaster().getHeight()
completion_y -= (completion_y - core.yMin()) % row
plan.append((rebind, centre_x, completion_y, "R0"))

# A partition's pins lie on its own M4 and M5 tracks (pitch 0.048 um, offset
# 0.012), and the router reaches no pin off the top's tracks. So each origin
# moves onto that grid, by under one pitch, and a partition mirrored about x
# is aligned by its far edge.
pitch = round(0.048 * dbu)
offset = round(0.012 * dbu)


def on_grid(value, residue, upward):
    if upward:
        return value + (residue - value) % pitch
    return value - (value - residue) % pitch


for inst, x, y, orient in plan:
    x = on_grid(x, 0, upward=False)
    if orient == "MX":
        y = on_grid(y, 2 * offset - inst.getMaster().getHeight(), upward=True)
    else:
        y = on_grid(y, 0, upward=False)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

channel_low = slices[1].getBBox().yMax()
channel_high = slices[0].getBBox().yMin()
column_a = slices[0].getBBox().xMax()
column_b = slices[2].getBBox().xMin()

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def streams(fields, stream_list):
    """Ports of the given streams, each stream's fields together."""
    chosen = []
    for stream in stream_list:
        for base, width in fields:
            for term in ports(block, re.escape(base) + r"\[\d+\]"):
                index = bus_key(term.getName())[1]
                if stream * width <= index < (stream + 1) * width:
                    chosen.append(term)
    return chosen


def place_pins_below(block, inst, terms, layer_name, depth_um=0.24):
    """Put each south-edge pin on the free track nearest the same-named pin of inst."""
    die = block.getDieArea()
    layer, tracks = track_positions(block, layer_name, True)
    free = sorted(set(tracks))
    half = layer.getWidth() // 2
    depth = int(depth_um * block.getDbUnitsPerMicron())
    for term in terms:
        iterm = inst.findITerm(term.getName())
        if iterm is None:
            raise RuntimeError(f"{inst.getName()} has no pin {term.getName()}")
        box = iterm.getBBox()
        target = (box.xMin() + box.xMax()) // 2
        track = min(free, key=lambda x: abs(x - target))
        free.remove(track)
        pins = term.getBPins()
        pin = pins[0] if pins else odb.dbBPin.create(term)
        for old in pin.getBoxes():
            odb.dbBox.destroy(old)
        odb.dbBox.create(pin, layer, track - half, die.yMin(), track + half, die.yMin() + depth)
        pin.setPlacementStatus("FIRM")


host_fields = [("host_valid", 1), ("host_addr", 52), ("host_opcode", 5), ("host_tag", 12), ("host_ready", 1)]
decision_fields = [("dec_valid", 1), ("dec_egress", 4), ("dec_dpid", 12), ("dec_ld", 4), ("dec_binding", 8),
                   ("dec_tag", 12), ("dec_opcode", 5), ("dec_status", 2), ("dec_ready", 1)]
completion_fields = [("cpl_valid", 1), ("cpl_host", 3), ("cpl_binding", 8), ("cpl_ready", 1)]

layer_h = os.environ["PIN_LAYER_H"]
layer_v = os.environ["PIN_LAYER_V"]

# Host ports enter beside the slice that serves them; ports 4 to 7 cross to
# column B through the channel. Decisions leave the same way on the east.
place_edge_pins(block, streams(host_fields, [3, 2]), "west", core.yMin(), channel_low, layer_h)
place_edge_pins(block, streams(host_fields, [4, 5, 6, 7]), "west", channel_low, channel_high, layer_h)
place_edge_pins(block, streams(host_fields, [1, 0]), "west", channel_high, core.yMax(), layer_h)
place_edge_pins(block, streams(decision_fields, [7, 6]), "east", core.yMin(), channel_low, layer_h)
place_edge_pins(block, streams(decision_fields, [0, 1, 2, 3]), "east", channel_low, channel_high, layer_h)
place_edge_pins(block, streams(decision_fields, [5, 4]), "east", channel_high, core.yMax(), layer_h)

# Completion reports on the south edge, each pin below the controller pin
# that its port register drives or is driven by, so the strip's wires run
# straight north. AXI4-Lite on the north edge of the centre column, with
# clocks, resets and scan in the middle of the north.
place_pins_below(block, rebind, streams(completion_fields, range(16)), layer_v)
middle = (core.xMin() + core.xMax()) // 2

# The ready outputs stand together at the middle, since a clk register
# (core_open) reaches all three through one gate within the 170 ps that the
# reg_clk output budget leaves after the last clk edge of a reg_clk cycle.
ready_names = ("axil_awready", "axil_wready", "axil_arready")
ready = ports(block, *ready_names)
axil = [term for term in ports(block, r"axil_.*") if term.getName() not in ready_names]
place_edge_pins(block, axil[:len(axil) // 2], "north", column_a, middle - 4 * dbu, layer_v)
place_edge_pins(block, ready + ports(block, r"rst_n", r"clk", r"reg_clk", r"reg_rst_n", r"scan_en"), "north",
                middle - 4 * dbu, middle + 4 * dbu, layer_v)
place_edge_pins(block, axil[len(axil) // 2:] + ports(block, r"scan_in.*", r"scan_out.*"), "north",
                middle + 4 * dbu, column_b, layer_v)

placed = {term.getName() for term in block.getBTerms() if term.getBPins()}
unplaced = [term.getName() for term in block.getBTerms()
            if term.getName() not in placed and term.getSigType() == "SIGNAL"]
if unplaced:
    raise RuntimeError(f"ports without an edge: {unplaced[:8]}")

report_macros(block, build_path("reports/2_floorplan.txt"))
design.writeDb(build_path("2_2_macros_pins.odb"))
