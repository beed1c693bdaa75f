# ============================================================================
# image.py : placement and congestion pictures with KLayout
# ============================================================================

# Run as: klayout -zz -r flow/image.py -rd def_file=DEF -rd out=PNG -rd lefs="LEF..."
#         [-rd congestion=CSV]

import os
import re

import pya

PICTURE_PX = 800

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
# Macros are drawn from their LEF, which has no GDS behind it here.
config.macro_resolution_mode = 1

source = pya.Layout()
source.read(def_file, options)
source_top = source.top_cell()
dbu = source.dbu
die = source_top.bbox()

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------
# The picture is drawn anew from instance boxes, one layer a kind of shape.
picture = pya.Layout()
picture.dbu = dbu
top = picture.create_cell("picture")
kinds = {
    "die":       (1, 0xffffff, 0x000000),
    "channel":   (7, 0xfff3c4, 0xc9a227),
    "partition": (2, 0xd4d4d4, 0x202020),
    "macro":     (8, 0x6e6e6e, 0x303030),
    "control":   (9, 0x2c7bb6, 0x2c7bb6),
    "flop":      (3, 0xf4a259, 0x9c5a1c),
    "logic":     (4, 0x8fb3de, 0x3b5b8c),
    "buffer":    (5, 0x7fc97f, 0x2f7a2f),
    "tap":       (6, 0xe0e0e0, 0xa0a0a0),
    "pin":       (10, 0x7b3294, 0x7b3294),
    "label":     (11, 0x000000, 0x000000),
}
layers = {kind: picture.layer(number, 0) for kind, (number, _, _) in kinds.items()}
top.shapes(layers["die"]).insert(die)


def kind_of(cell_name):
    if cell_name.startswith("pbr_"):
        return "partition"
    if cell_name.startswith("fake"):
        return "macro"
    if cell_name.startswith(("SDF", "DFF")):
        return "flop"
    if cell_name.startswith("TAPCELL"):
        return "tap"
    if cell_name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


# ----------------------------------------------------------------------------
# Views of the partitions
# ----------------------------------------------------------------------------
# Abstracts of hardened partitions carry no geometry that the reader draws,
# so their boxes come from the LEF sizes. The macros inside a partition come
# from its own placed DEF beside this level's build folder, and the edge
# that holds its clock pin is marked as its control edge, so mirrored
# copies can be told apart.
lef_dir = os.path.dirname(lefs.split()[0])
sizes = {}
clock_edges = {}


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
        clock = re.search(r"^\s*PIN clk\s.*?RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                          text[text.index(f"MACRO {name}"):], re.M | re.S)
        if clock:
            x0, y0, x1, y1 = (float(value) for value in clock.groups())
            width, height = float(width), float(height)
            distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
            clock_edges[name] = min(distances, key=distances.get)


for lef in lefs.split():
    read_lef(lef)


def placed_box(x, y, orient, width, height, frame):
    """Box of a width x height shape at (x, y) in a frame (x, y, w, h, orient)."""
    fx, fy, fw, fh, forient = frame
    if forient in ("FS", "MX"):
        y = fh - y - height
    elif forient in ("FN", "MY"):
        x = fw - x - width
    elif forient in ("S", "R180"):
        x, y = fw - x - width, fh - y - height
    return pya.Box(int((fx + x) / dbu), int((fy + y) / dbu),
                   int((fx + x + width) / dbu), int((fy + y + height) / dbu))


def inner_macros(master, frame):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(def_file))), master, "5_place.def")
    if not os.path.exists(path):
        return
    with open(path) as handle:
        text = handle.read()
    for name, x, y, orient in re.findall(r"^\s*- \S+ (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                         text, re.M):
        if name not in sizes:
            read_lef(os.path.join(lef_dir, f"{name}.lef"))
        width, height = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers["macro"]).insert(placed_box(int(x) / 1000, int(y) / 1000, orient, width, height, frame))


def control_edge(master, frame):
    edge = clock_edges.get(master)
    if edge is None:
        return
    _, _, width, height, _ = frame
    thick = min(width, height) * 0.025
    strips = {"south": (0, 0, width, thick), "north": (0, height - thick, width, thick),
              "west": (0, 0, thick, height), "east": (width - thick, 0, thick, height)}
    x, y, w, h = strips[edge]
    top.shapes(layers["control"]).insert(placed_box(x, y, "N", w, h, frame))


with open(def_file) as handle:
    def_text = handle.read()

for instance in source_top.each_inst():
    kind = kind_of(instance.cell.name)
    if instance.cell.name.startswith("VIA") or kind == "partition":
        continue
    top.shapes(layers[kind]).insert(instance.bbox())

# The reader misplaces the empty abstracts when mirrored, so partition boxes
# come from the DEF's own locations.
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (pbr_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", def_text, re.M):
    width, height = sizes[master]
    frame = (int(x) / 1000, int(y) / 1000, width, height, orient)
    top.shapes(layers["partition"]).insert(placed_box(0, 0, "N", width, height, frame))
    inner_macros(master, frame)
    control_edge(master, frame)
    label = pya.Text(f"{name} {'MX' if orient == 'FS' else 'R0' if orient == 'N' else orient}",
                     pya.Trans(int((int(x) / 1000 + width / 2) / dbu), int((int(y) / 1000 + height / 2) / dbu)))
    label.size = int(8 / dbu)
    label.halign = pya.Text.HAlignCenter
    label.valign = pya.Text.VAlignCenter
    top.shapes(layers["label"]).insert(label)

# ----------------------------------------------------------------------------
# Channel between the slice rows
# ----------------------------------------------------------------------------
south_row = re.search(r"^\s*- u_slice1 (pbr_\S+) \+ \S+ \( -?\d+ (-?\d+) \)", def_text, re.M)
north_row = re.search(r"^\s*- u_slice0 (pbr_\S+) \+ \S+ \( -?\d+ (-?\d+) \)", def_text, re.M)
channel = None
if south_row and north_row:
    low = int(south_row.group(2)) / 1000 + sizes[south_row.group(1)][1]
    high = int(north_row.group(2)) / 1000
    channel = pya.Box(die.left, int(low / dbu), die.right, int(high / dbu))
    top.shapes(layers["channel"]).insert(channel)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are a few nm wide, so each is drawn as a tick into the die, 1% of
# its smaller side deep.
tick = int(0.01 * min(die.width(), die.height()))
half = max(1, tick // 16)
pins_section = def_text[def_text.index("\nPINS"):def_text.index("END PINS")]
for entry in pins_section.split("\n    - ")[1:]:
    if "USE POWER" in entry or "USE GROUND" in entry:
        continue
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if not place:
        continue
    x, y = int(int(place.group(1)) * 0.001 / dbu), int(int(place.group(2)) * 0.001 / dbu)
    if x - die.left < tick:
        box = pya.Box(die.left, y - half, die.left + tick, y + half)
    elif die.right - x < tick:
        box = pya.Box(die.right - tick, y - half, die.right, y + half)
    elif y - die.bottom < tick:
        box = pya.Box(x - half, die.bottom, x + half, die.bottom + tick)
    else:
        box = pya.Box(x - half, die.top - tick, x + half, die.top)
    top.shapes(layers["pin"]).insert(box)

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# GCells are binned by their share of routing capacity in use over all
# routing layers; cells are then drawn as frames only. The router counts a
# partition's layers as fully used, so partitions and macros stay filled
# and hide that. In the channel
# picture the share counts the horizontal layers only, which carry the
# traffic across the die.
bins = [(0, 30, 0xd9f0d3), (30, 50, 0xa6dba0), (50, 70, 0xfee08b),
        (70, 85, 0xfdae61), (85, 95, 0xf46d43), (95, 1000, 0xa50026)]
mapped = "congestion" in globals()
horizontal = re.compile(r"M[2468]_")
if mapped:
    bin_layers = [picture.layer(200 + number, 0) for number in range(len(bins))]
    channel_layers = [picture.layer(300 + number, 0) for number in range(len(bins))]
    with open(congestion) as handle:
        header = next(handle).strip().split(",")
        columns = [(index, index + 1) for index, name in enumerate(header)
                   if horizontal.match(name) and name.endswith("_cap")]
        for line in handle:
            values = [float(value) for value in line.split(",")]
            x0, y0, x1, y1, share = values[:5]
            capacity = sum(values[cap] for cap, _ in columns)
            flat = 100.0 * sum(values[use] for _, use in columns) / capacity if capacity else 0.0
            box = pya.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))
            for number, (low_pct, high_pct, _) in enumerate(bins):
                if low_pct <= share < high_pct:
                    top.shapes(bin_layers[number]).insert(box)
                if low_pct <= flat < high_pct and channel is not None:
                    top.shapes(channel_layers[number]).insert(box)

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
def render(cell, path, map_base):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "8")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().cell(cell.name)
    view.clear_layers()

    def show(number, fill, frame, filled=True, width=1):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    if mapped:
        for number, (_, _, color) in enumerate(bins):
            show(map_base + number, color, color)
    for kind, (number, fill, frame) in kinds.items():
        if kind == "channel" and mapped:
            show(number, fill, frame, filled=False, width=2)
            continue
        filled = kind in ("partition", "macro", "control", "pin") or (kind != "die" and not mapped)
        show(number, fill, frame, filled=filled, width=2 if kind in ("partition", "die") else 1)

    view.max_hier()
    view.zoom_fit()
    box = cell.bbox()
    height = max(1, round(PICTURE_PX * box.height() / box.width()))
    view.save_image(path, PICTURE_PX, height)
    print(f"wrote {path}")


render(top, out, 200)

# A top with slice rows also gets its channel at twice the scale, the west
# half above the east half.
if mapped and channel is not None:
    context = int(8 / dbu)
    middle = (die.left + die.right) // 2
    crop = picture.create_cell("channel")
    west_box = pya.Box(die.left, channel.bottom - context, middle, channel.top + context)
    east_box = pya.Box(middle, channel.bottom - context, die.right, channel.top + context)
    shift = pya.Trans(die.left - middle, -(west_box.height() + int(4 / dbu)))
    for layer_index in picture.layer_indexes():
        for clip, trans in ((west_box, pya.Trans()), (east_box, shift)):
            for shape in top.shapes(layer_index).each_overlapping(clip):
                if shape.is_text():
                    continue
                part = shape.bbox() & clip
                if not part.empty():
                    crop.shapes(layer_index).insert(part.transformed(trans))
    render(crop, os.path.join(os.path.dirname(out), "congestion_channel.png"), 300)
