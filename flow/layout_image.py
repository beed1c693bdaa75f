# ============================================================================
# layout_image.py : picture of a level's routed layout with KLayout
# ============================================================================

# Run as: klayout -zz -r flow/layout_image.py -rd gds=GDS -rd out=PNG -rd lefs="LEF..."

import pya

PICTURE_PX = 1600

# ----------------------------------------------------------------------------
# Layout and outlines
# ----------------------------------------------------------------------------
# The picture has to read at a small size, so it shows the lower layers
# only: M1 marks the cell rows and M3 the signal wiring. The supply
# straps of M4 and above would cover everything. SRAMs have no layout of
# their own, and partitions are hierarchy cells, so both are drawn as boxes
# on layers of the picture's own.
sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if top.bbox().empty():
    raise SystemExit("layout_image.py: " + gds + " has an empty top cell")

macro_layer = layout.layer(1001, 0)
partition_layer = layout.layer(1002, 0)


def macro_box(instance):
    width, height = sizes[instance.cell.name]
    return pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)


macros = partitions = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        top.shapes(macro_layer).insert(macro_box(instance))
        macros += 1
    elif name.startswith("pbr_"):
        top.shapes(partition_layer).insert(instance.dbbox())
        # The partition's own SRAMs, placed in its cell
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith("fake"):
                top.shapes(macro_layer).insert(macro_box(inner).transformed(instance.dcplx_trans))
                macros += 1
        partitions += 1
top.shapes(partition_layer).insert(top.dbbox())

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()

styles = [
    ((19, 0), 0xc8c8c8, 0xc8c8c8, 0),     # M1: cell rows
    ((30, 0), 0x9ecae1, 0x9ecae1, 0),     # M3
    ((1001, 0), 0x505050, 0x202020, 0),   # SRAMs
    ((1002, 0), 0xffffff, 0x000000, 1),   # partitions and die: outline only
]
for (number, datatype), fill, frame, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if hollow else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.bbox()
height = max(1, round(PICTURE_PX * box.height() / box.width()))
view.save_image(out, PICTURE_PX, height)
print("layout_image.py: wrote %s (%d x %d px), %d SRAMs and %d partitions boxed" % (out, PICTURE_PX, height, macros, partitions))
