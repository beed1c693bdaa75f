# ============================================================================
# damage_floorplan.py : planted floorplan faults for the plan checker
# ============================================================================

# Run with: openroad -python -exit scripts/damage_floorplan.py IN.odb OUT.odb
# Moves the DPID table 6 um west into its neighbour's channel and puts
# req_valid[0] on the south edge. check_floorplan.py must fail on the result.

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# DPID table into the channel
dpid = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"][0]
x, y = dpid.getLocation()
dpid.setPlacementStatus("PLACED")
dpid.setLocation(x - 6 * dbu, y)

# Request pin onto the south edge
die = block.getDieArea()
term = block.findBTerm("req_valid[0]")
old_pin = term.getBPins()[0]
box = old_pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBPin_destroy(old_pin)
new_pin = odb.dbBPin_create(term)
centre = die.xMin() + die.dx() // 2
odb.dbBox_create(new_pin, layer, centre, die.yMin(), centre + width, die.yMin() + height)
new_pin.setPlacementStatus("PLACED")

design.writeDb(target)
print(f"damaged copy written to {target}")
