# ============================================================================
# floorplan_pbr_slice.py : slice macro row and pin edges
# ============================================================================

import os

from odb_common import build_path, open_design, place_edge_pins, ports, report_macros, stream_order

design, block = open_design(build_path("2_1_floorplan.odb"))
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = int(float(os.environ["MACRO_HALO_UM"]) * dbu)
dpid_channel = int(float(os.environ["DPID_CHANNEL_UM"]) * dbu)
site = int(0.054 * dbu)

# ----------------------------------------------------------------------------
# Macros by function
# ----------------------------------------------------------------------------
def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


interleave = macros_of("fakeram7_256x32")
banks = macros_of("fakeram7_256x34")
dpid = macros_of("fakeram7_64x256")
if (len(interleave), len(banks), len(dpid)) != (1, 4, 1):
    raise RuntimeError("the slice needs one interleave SRAM, four binding banks and one DPID table")

# ----------------------------------------------------------------------------
# Macro row along the north edge
# ----------------------------------------------------------------------------
# West to east in data-flow order. Every pin edge faces a logic channel:
# the interleave SRAM and bank 0 share the first, banks 1 and 2 the second,
# and bank 3 and the DPID table the 15 um channel at the DPID pin edge.
# Banks 0 and 1, and banks 2 and 3, stand back to back. The control pins
# (clock, address, enables) sit at the macros' south ends, next to the core,
# so every macro is mirrored about x: R180 faces east, MX faces west.
row = [
    (interleave[0], "R180"),
    (banks[0], "MX"),
    (banks[1], "R180"),
    (banks[2], "MX"),
    (banks[3], "R180"),
    (dpid[0], "MX"),
]

widths = [inst.getMaster().getWidth() for inst, _ in row]
back_to_back = 2 * halo
free = core.dx() - sum(widths) - dpid_channel - 2 * back_to_back
logic_channel = free // 2
if logic_channel < 5 * dbu:
    raise RuntimeError(f"logic channels of {logic_channel / dbu:.1f} um are too narrow for the macro pins")

gaps_after = [logic_channel, back_to_back, logic_channel, back_to_back, dpid_channel, 0]


def signal_pin_y(master):
    """Centre of one signal pin in master coordinates."""
    for mterm in master.getMTerms():
        if mterm.getSigType() == "SIGNAL":
            box = mterm.getMPins()[0].getGeometry()[0]
            return (box.yMin() + box.yMax()) // 2
    raise RuntimeError(f"{master.getName()} has no signal pin")


def on_m4_track(y, master, orient):
    """Lower the origin until the macro's M4 pins lie on M4 tracks."""
    grid = block.findTrackGrid(block.getTech().findLayer("M4"))
    origin, pitch = grid.getGridPatternY(0)[0], grid.getGridPatternY(0)[2]
    pin_y = signal_pin_y(master)
    if orient in ("MX", "R180"):
        pin_y = master.getHeight() - pin_y
    return y - ((y + pin_y - origin) % pitch)


# The DPID table stands flush with the east edge of the core; the others are
# packed from the west edge on whole sites.
x = core.xMin()
for (inst, orient), gap in zip(row, gaps_after):
    master = inst.getMaster()
    if inst is dpid[0]:
        x = core.xMax() - master.getWidth()
    y = on_m4_track(core.yMax() - master.getHeight(), master, orient)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    x += master.getWidth() + gap
    x = core.xMin() + -(-(x - core.xMin()) // site) * site

channel = dpid[0].getBBox().xMin() - banks[3].getBBox().xMax()
if abs(channel - dpid_channel) > dbu:
    raise RuntimeError(f"the DPID channel is {channel / dbu:.2f} um wide")

row_bottom = min(inst.getBBox().yMin() for inst, _ in row) - halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Requests enter on the west edge and decisions leave on the east edge,
# below the macro row, one stream after the other. Configuration, rebind,
# issue, clock, reset and scan pins share the south edge, with the clock in
# the middle.
requests = stream_order(
    ports(block, r"req_.*"),
    {"req_valid": 1, "req_addr": 52, "req_opcode": 5, "req_tag": 12, "req_ready": 1},
    streams=2)
decisions = stream_order(
    ports(block, r"dec_.*"),
    {"dec_valid": 1, "dec_egress": 4, "dec_dpid": 12, "dec_ld": 4, "dec_binding": 8,
     "dec_tag": 12, "dec_opcode": 5, "dec_status": 2, "dec_ready": 1},
    streams=2)

south_west = ports(block, r"cfg_valid", r"cfg_write", r"cfg_addr.*", r"cfg_wdata.*",
                   r"cfg_done", r"cfg_rdata.*", r"cfg_error", r"scan_in.*")
south_middle = ports(block, r"rst_n") + ports(block, r"clk") + ports(block, r"scan_en")
south_east = ports(block, r"rb_valid", r"rb_op.*", r"rb_port", r"rb_binding.*", r"rb_codeword.*",
                   r"commit", r"poll_bubble", r"iss_valid", r"iss_port", r"iss_binding.*",
                   r"init_done", r"scan_out.*")

placed = requests + decisions + south_west + south_middle + south_east
unplaced = [term.getName() for term in block.getBTerms()
            if term not in placed and term.getSigType() == "SIGNAL"]
if unplaced:
    raise RuntimeError(f"ports without an edge: {unplaced}")

layer_h = os.environ["PIN_LAYER_H"]
layer_v = os.environ["PIN_LAYER_V"]
middle = (core.xMin() + core.xMax()) // 2
place_edge_pins(block, requests, "west", core.yMin(), row_bottom, layer_h)
place_edge_pins(block, decisions, "east", core.yMin(), row_bottom, layer_h)
place_edge_pins(block, south_west, "south", core.xMin(), middle - 2 * dbu, layer_v)
place_edge_pins(block, south_middle, "south", middle - 2 * dbu, middle + 2 * dbu, layer_v)
place_edge_pins(block, south_east, "south", middle + 2 * dbu, core.xMax(), layer_v)

report_macros(block, build_path("reports/2_floorplan.txt"))
design.writeDb(build_path("2_2_macros_pins.odb"))
