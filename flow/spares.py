# ============================================================================
# spares.py : spare gate and scan flop clusters for metal-only changes
# ============================================================================

import math
import os

import odb
from odb_common import build_path, open_design

design, block = open_design(build_path("4_1_gpl.odb"))
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

kinds = os.environ["SPARE_KINDS"].split()
tie_master = masters[os.environ["TIE_LO"].split()[0]]
share = float(os.environ["SPARE_SHARE"])
reach = float(os.environ["SPARE_REACH_UM"]) * dbu
for kind in kinds:
    if kind not in masters:
        raise RuntimeError(f"spare kind {kind} is not in the libraries")

# ----------------------------------------------------------------------------
# Cluster count and pitch
# ----------------------------------------------------------------------------
# Cells grow by about a fifth through the clock tree and repair, so the share
# is taken of the expected final count. The pitch keeps every point of the
# core within reach of a cluster with some room for legalisation, and shrinks
# further where the share needs more clusters.
core = block.getCoreArea()
halo = int(float(os.environ["MACRO_HALO_UM"]) * dbu)
blockages = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        blockages.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
expected = int(len(cells) * 1.2)
clusters_needed = math.ceil(share * expected / (len(kinds) + 1))
free_area = core.dx() * core.dy() - sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in blockages)
pitch = min(0.8 * reach * math.sqrt(2), math.sqrt(free_area / clusters_needed))

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
# A point that lands on a macro or partition moves to the nearest side of its
# halo, so logic in the channels keeps a cluster in reach.
def inside(x, y):
    for x0, y0, x1, y1 in blockages:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return (x0, y0, x1, y1)
    return None


def to_free_side(x, y):
    for _ in range(4):
        box = inside(x, y)
        if box is None:
            return int(x), int(y)
        x0, y0, x1, y1 = box
        gap = dbu
        options = [(x0 - gap, y, x - x0), (x1 + gap, y, x1 - x), (x, y0 - gap, y - y0), (x, y1 + gap, y1 - y)]
        options = [(nx, ny, d) for nx, ny, d in options
                   if core.xMin() < nx < core.xMax() and core.yMin() < ny < core.yMax()]
        x, y, _ = min(options, key=lambda option: option[2])
    return None


columns = max(1, round(core.dx() / pitch))
rows = max(1, round(core.dy() / pitch))
step_x = core.dx() / columns
step_y = core.dy() / rows
points = []
for row in range(rows):
    for column in range(columns):
        point = to_free_side(int(core.xMin() + (column + 0.5) * step_x), int(core.yMin() + (row + 0.5) * step_y))
        if point is None:
            continue
        if any(abs(point[0] - px) + abs(point[1] - py) < pitch / 3 for px, py in points):
            continue
        points.append(point)

# ----------------------------------------------------------------------------
# Clusters near logic only
# ----------------------------------------------------------------------------
# A level built around partitions has wide stretches with no logic of its
# own. There a cluster is kept only if a logic cell lies within reach of it
# plus SPARE_KEEP_MARGIN_UM, the margin for the cells that the tree and the
# repairs add later. Dropping the rest uncovers no cell placed now.
if os.environ.get("SPARE_PLACES", "core") == "logic":
    keep = reach + float(os.environ["SPARE_KEEP_MARGIN_UM"]) * dbu
    centres = []
    for inst in cells:
        box = inst.getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    # Ports count as logic, since the port buffers that placement adds sit
    # beside them (run R15: 80 input buffers in a corner without a cluster).
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed, x, y = bterm.getFirstPinLocation()
        if placed:
            centres.append((x, y))
    buckets = {}
    for cx, cy in centres:
        buckets.setdefault((int(cx // keep), int(cy // keep)), []).append((cx, cy))

    def near_logic(x, y):
        column, row = int(x // keep), int(y // keep)
        return any(math.hypot(cx - x, cy - y) <= keep
                   for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                   for cx, cy in buckets.get((column + dx, row + dy), ()))

    grid_points = len(points)
    points = [point for point in points if near_logic(*point)]
    print(f"clusters near logic: {len(points)} of {grid_points} grid points, "
          f"{clusters_needed} needed for the share")
    if len(points) < clusters_needed:
        raise RuntimeError(f"{len(points)} clusters near logic hold less than the share of {share}")

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Inputs and flop data are tied low. Flops hang on the clock port's net, so
# the tree builder gives them a leaf, and join the chains when they are
# stitched. Gates are dont_touch so that repair leaves them alone; flops are
# not, because the tree builder stops on a dont_touch sink.
clock_net = block.findBTerm(os.environ["SPARE_CLOCK"]).getNet()
enable_net = block.findBTerm("scan_en").getNet()
row_height = 270 * dbu // 1000
count = 0
untouched = []
for number, (x, y) in enumerate(points):
    tie = odb.dbInst.create(block, tie_master, f"spare_{number}_tie")
    tie_net = odb.dbNet.create(block, f"spare_{number}_low")
    [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].connect(tie_net)
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    held = [tie]
    # Two rows: the tie and the first half of the kinds, then the rest
    placed = [(tie_master.getWidth(), 0)]
    for position, kind in enumerate(kinds):
        master = masters[kind]
        inst = odb.dbInst.create(block, master, f"spare_{number}_{kind.split('_')[0]}")
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if name == "CLK":
                iterm.connect(clock_net)
            elif name == "SE":
                iterm.connect(enable_net)
            elif name != "SI":
                iterm.connect(tie_net)
        line = 0 if position < len(kinds) // 2 else 1
        x_offset = placed[-1][0] if placed[-1][1] == line else 0
        inst.setLocation(x + x_offset, y + line * row_height)
        inst.setPlacementStatus("PLACED")
        placed.append((x_offset + master.getWidth(), line))
        if not kind.startswith("SDF"):
            held.append(inst)
        count += 1
    untouched.append((held, tie_net))

# Supplies first, since global connection skips dont_touch cells
block.globalConnect(False, False)
for held, tie_net in untouched:
    for inst in held:
        inst.setDoNotTouch(True)
    tie_net.setDoNotTouch(True)

with open(build_path("reports/spares.txt"), "w") as handle:
    handle.write(f"clusters {len(points)}  pitch {pitch / dbu:.1f} um  spare cells {count}  "
                 f"ties {len(points)}  cells before {len(cells)}  expected final {expected}\n")
    handle.write("kinds " + " ".join(kinds) + "\n")
print(open(build_path("reports/spares.txt")).read())
design.writeDb(build_path("4_2_spares.odb"))
