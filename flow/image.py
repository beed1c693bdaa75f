# ============================================================================
# image.py : placement and congestion pictures with KLayout
# ============================================================================

# Run as: klayout -zz -r flow/image.py -rd def_file=DEF -rd out=PNG -rd lefs="LEF..."
#         [-rd congestion=CSV]

import re

import pya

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

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------
# The picture is drawn anew from instance boxes, one layer a kind of cell.
picture = pya.Layout()
picture.dbu = dbu
top = picture.create_cell("picture")
kinds = {
    "die":       (1, 0xffffff, 0x000000),
    "macro":     (2, 0xb0b0b0, 0x404040),
    "flop":      (3, 0xf4a259, 0x9c5a1c),
    "logic":     (4, 0x8fb3de, 0x3b5b8c),
    "buffer":    (5, 0x7fc97f, 0x2f7a2f),
    "tap":       (6, 0xe0e0e0, 0xa0a0a0),
}
layers = {kind: picture.layer(number, 0) for kind, (number, _, _) in kinds.items()}
top.shapes(layers["die"]).insert(source_top.bbox())


def kind_of(cell_name):
    if cell_name.startswith(("fake", "pbr_")):
        return "macro"
    if cell_name.startswith(("SDF", "DFF")):
        return "flop"
    if cell_name.startswith("TAPCELL"):
        return "tap"
    if cell_name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


# Abstracts of hardened partitions carry no geometry that the reader draws,
# so their boxes come from the LEF sizes.
sizes = {}
for lef in lefs.split():
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              handle.read(), re.M | re.S):
            sizes[name] = (width, height)

for instance in source_top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    kind = kind_of(instance.cell.name)
    box = instance.bbox()
    if box.empty() and instance.cell.name in sizes:
        width, height = (int(float(value) / dbu) for value in sizes[instance.cell.name])
        if instance.trans.rot % 2:
            width, height = height, width
        corner = instance.trans.disp
        box = pya.Box(corner.x, corner.y, corner.x + width, corner.y + height)
    top.shapes(layers[kind]).insert(box)

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# GCells are binned by their share of routing capacity in use over all
# routing layers; cells are then drawn as frames only. Macros stay filled,
# since their own obstructions fill the layers below M5.
bins = [(0, 30, 0xd9f0d3), (30, 50, 0xa6dba0), (50, 70, 0xfee08b),
        (70, 85, 0xfdae61), (85, 95, 0xf46d43), (95, 1000, 0xa50026)]
mapped = "congestion" in globals()
if mapped:
    bin_layers = [picture.layer(200 + number, 0) for number in range(len(bins))]
    with open(congestion) as handle:
        next(handle)
        for line in handle:
            x0, y0, x1, y1, share = (float(value) for value in line.split(",")[:5])
            for number, (low, high, _) in enumerate(bins):
                if low <= share < high:
                    top.shapes(bin_layers[number]).insert(
                        pya.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu)))

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()


def show(number, fill, frame, filled=True):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


if mapped:
    for number, (_, _, color) in enumerate(bins):
        show(200 + number, color, color)
for kind, (number, fill, frame) in kinds.items():
    show(number, fill, frame, filled=kind != "die" and (not mapped or kind == "macro"))

view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1600)
print(f"wrote {out}")
