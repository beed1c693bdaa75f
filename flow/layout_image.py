# ============================================================================
# layout_image.py : picture of a level's routed layout with KLayout
# ============================================================================

# Run as: klayout -zz -r flow/layout_image.py -rd gds=GDS -rd lyp=LYP -rd out=PNG
#
# Draws the final GDS with the kit's layer colours, every level of the
# hierarchy expanded, so wires, SRAMs and partitions all show.

import pya

PICTURE_PX = 1600

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.bbox()
if box.empty():
    raise SystemExit("layout_image.py: " + gds + " has an empty top cell")
height = max(1, round(PICTURE_PX * box.height() / box.width()))
view.save_image(out, PICTURE_PX, height)
print("layout_image.py: wrote %s (%d x %d px)" % (out, PICTURE_PX, height))
