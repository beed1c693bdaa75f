# ============================================================================
# scan_replace.py : swap every flop for its scan twin
# ============================================================================

import re

import odb
from odb_common import build_path, open_design

design, block = open_design(build_path("2_2_macros_pins.odb"))
db = block.getDb()

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    raise RuntimeError("the design has no scan_en port")
enable_net = scan_enable.getNet()

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same flavour: same D, CLK and QN, plus SE on
# scan_en. SI stays open until the chains are stitched by location after
# global placement. The kit has no scan flop with an asynchronous reset, and
# the RTL uses synchronous resets only.
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
swapped = 0
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", name)
    if match is None:
        if re.match(r"(DFF|DHL|DLL)", name):
            raise RuntimeError(f"{inst.getName()} is a {name}, which has no scan twin")
        continue
    scan_master = masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
    # The scan flop has two more pins, so the instance is made anew under its
    # own name rather than swapped in place.
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                   if iterm.getNet() is not None}
    odb.dbInst.destroy(inst)
    inst = odb.dbInst.create(block, scan_master, name)
    for pin, net in connections.items():
        inst.findITerm(pin).connect(net)
    inst.findITerm("SE").connect(enable_net)
    swapped += 1

print(f"scan flops: {swapped}")
design.writeDb(build_path("2_3_scan.odb"))
