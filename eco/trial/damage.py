# ============================================================================
# damage.py : a copy with one cell moved or one M1 box added
# ============================================================================

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--move", help="instance to move east by one site")
parser.add_argument("--m1-box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="M1 box in um added to the ground net's special wiring")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

if args.move:
    inst = block.findInst(args.move)
    site = block.getRows()[0].getSite().getWidth()
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
    print(f"moved {args.move} from {x} to {x + site}")

if args.m1_box:
    swire = block.findNet("VSS").getSWires()[0]
    layer = block.getTech().findLayer("M1")
    box = [int(value * dbu) for value in args.m1_box]
    odb.dbSBox_create(swire, layer, *box, "STRIPE")
    print(f"added M1 box {box} to VSS")

odb.write_db(database, args.target)
