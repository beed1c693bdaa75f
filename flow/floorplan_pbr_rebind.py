# ============================================================================
# floorplan_pbr_rebind.py : controller macro rows and pin edges
# ============================================================================

import os
import re

from odb_common import build_path, open_design, place_edge_pins, ports, report_macros

design, block = open_design(build_path("2_1_floorplan.odb"))
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = int(float(os.environ["MACRO_HALO_UM"]) * dbu)
site = int(0.054 * dbu)

# ----------------------------------------------------------------------------
# Macros by function
# ----------------------------------------------------------------------------
# Counter macros are told apart by the instance names of their pipelines:
# issue counters take events from the spine, completion counters take the
# reports from the south edge.
def macros_of(master_name, pattern=".*"):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master_name and re.search(pattern, inst.getName())]
    return sorted(found, key=lambda inst: inst.getName())


staging = macros_of("fakeram_256x64")
counters = macros_of("fakeregfile_64x64")
issue = [inst for inst in counters if re.search(r"iss|issue", inst.getName())]
completion = [inst for inst in counters if re.search(r"cpl|complet", inst.getName())]
if (len(staging), len(issue), len(completion)) != (1, 4, 4):
    raise RuntimeError(f"expected one staging SRAM, four issue and four completion counters, "
                       f"found {len(staging)}, {len(issue)}, {len(completion)} in "
                       f"{[inst.getName() for inst in counters]}")

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
# Issue counters and the staging SRAM stand along the north edge under the
# spine pins, completion counters along the south edge above the completion
# pins. In both rows the macros stand in back-to-back pairs whose pin edges
# face three logic channels of equal width, which hold each counter's
# read-modify-write pipeline. Control pins face the middle of the core, so
# the north row is mirrored about x (R180 faces east, MX west) and the south
# row is not (MY faces east, R0 west).
north = [(None, "channel"), (issue[0], "MX"), (issue[1], "R180"), (None, "channel"),
         (staging[0], "MX"), (issue[2], "R180"), (None, "channel"), (issue[3], "MX")]
south = [(None, "channel"), (completion[0], "R0"), (completion[1], "MY"), (None, "channel"),
         (completion[2], "R0"), (completion[3], "MY"), (None, "channel")]


def signal_pin_y(master):
    for mterm in master.getMTerms():
        if mterm.getSigType() == "SIGNAL":
            box = mterm.getMPins()[0].getGeometry()[0]
            return (box.yMin() + box.yMax()) // 2
    raise RuntimeError(f"{master.getName()} has no signal pin")


def on_m4_track(y, master, orient, downward):
    """Move the origin until the macro's M4 pins lie on M4 tracks."""
    grid = block.findTrackGrid(block.getTech().findLayer("M4"))
    origin, pitch = grid.getGridPatternY(0)[0], grid.getGridPatternY(0)[2]
    pin_y = signal_pin_y(master)
    if orient in ("MX", "R180"):
        pin_y = master.getHeight() - pin_y
    offset = (y + pin_y - origin) % pitch
    return y - offset if downward else y + (pitch - offset) % pitch


def place_row(row, at_north):
    macros = [inst for inst, _ in row if inst is not None]
    channels = sum(1 for inst, _ in row if inst is None)
    pairs = sum(1 for (a, _), (b, _) in zip(row, row[1:]) if a is not None and b is not None)
    free = core.dx() - sum(inst.getMaster().getWidth() for inst in macros) - 2 * halo * pairs
    channel = free // channels
    if channel < 6 * dbu:
        raise RuntimeError(f"logic channels of {channel / dbu:.1f} um are too narrow")
    x = core.xMin()
    previous = None
    for inst, orient in row:
        if inst is None:
            x += channel
            previous = None
            continue
        if previous is not None:
            x += 2 * halo
        x = core.xMin() + -(-(x - core.xMin()) // site) * site
        master = inst.getMaster()
        if inst is row[-1][0]:
            # The last macro stands flush with the east edge of the core.
            x = core.xMax() - master.getWidth()
        if at_north:
            y = on_m4_track(core.yMax() - master.getHeight(), master, orient, downward=True)
        else:
            y = on_m4_track(core.yMin(), master, orient, downward=False)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        x += master.getWidth()
        previous = inst


place_row(north, at_north=True)
place_row(south, at_north=False)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Completion reports enter on the south edge, one stream after the other.
# Everything else faces the spine on the north edge: issue events and flow
# control in the west, configuration and the rebind bus in the east, clock,
# reset and scan in the middle.
completion_ports = []
for stream in range(16):
    for base, width in (("cpl_valid", 1), ("cpl_host", 3), ("cpl_binding", 8), ("cpl_ready", 1)):
        completion_ports += [term for term in ports(block, base + r"\[\d+\]")
                             if stream * width <= int(re.search(r"\[(\d+)\]", term.getName()).group(1))
                             < (stream + 1) * width]

north_west = ports(block, r"iss_valid.*", r"iss_port.*", r"iss_binding.*", r"host_stop.*",
                   r"poll_bubble.*", r"scan_in.*")
north_middle = ports(block, r"rst_n") + ports(block, r"clk") + ports(block, r"scan_en")
north_east = ports(block, r"cfg_.*", r"rb_.*", r"commit", r"init_done", r"scan_out.*")

placed = completion_ports + north_west + north_middle + north_east
unplaced = [term.getName() for term in block.getBTerms()
            if term not in placed and term.getSigType() == "SIGNAL"]
if unplaced:
    raise RuntimeError(f"ports without an edge: {unplaced}")

layer_v = os.environ["PIN_LAYER_V"]
middle = (core.xMin() + core.xMax()) // 2
place_edge_pins(block, completion_ports, "south", core.xMin(), core.xMax(), layer_v)
place_edge_pins(block, north_west, "north", core.xMin(), middle - 2 * dbu, layer_v)
place_edge_pins(block, north_middle, "north", middle - 2 * dbu, middle + 2 * dbu, layer_v)
place_edge_pins(block, north_east, "north", middle + 2 * dbu, core.xMax(), layer_v)

report_macros(block, build_path("reports/2_floorplan.txt"))
design.writeDb(build_path("2_2_macros_pins.odb"))
