# ============================================================================
# gds.py : stream the routed DEF with cell and block layouts
# ============================================================================

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd design=NAME
#         -rd lyt=LYT -rd lefs="LEF..." -rd gds_files="GDS..." -rd allow_empty=REGEX
#         -rd blocks="PARTITION..."

import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Cells read from the DEF hold only their LEF shapes; they are emptied and
# filled from the layouts, keeping the vias that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The DEF reader takes a mirrored partition's place from its layout, which is
# still empty at that point, so it lands one height below its place. Each
# partition is moved back until its box starts where the DEF puts it.
for inst in layout.cell(design).each_inst():
    if inst.cell.name in blocks.split():
        placed = inst.trans.disp
        box = inst.bbox()
        inst.transform(pya.Trans(placed.x - box.left, placed.y - box.bottom))
        print(f"partition {inst.cell.name} at {inst.dbbox()}")

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"empty cell {cell.name}: no layout exists for it")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

merged.write(out)
print(f"wrote {out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
