# ============================================================================
# layer_xor_fault.py : planted moved cell for the layer XOR
# ============================================================================

# Run with: $PYTHON_EXE scripts/layer_xor_fault.py --gds IN.gds --damaged OUT.gds [--top CELL] [--out FILE]
# Moves the logic cell nearest the top cell's centre one site east, then
# runs layer_xor.py on the copy. Exit status 0 only if layer_xor.py fails.

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

SITE_UM = 0.054
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)$")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--damaged", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"layer_xor_fault.py: {args.gds} has no cell {args.top}")

    # Logic cell nearest the centre
    centre = top.bbox().center()
    logic = [inst for inst in top.each_inst()
             if STANDARD_CELL.match(inst.cell.name) and not inst.cell.name.startswith(NOT_LOGIC)
             and not inst.is_regular_array()]
    if not logic:
        sys.exit(f"layer_xor_fault.py: {top.name} holds no standard cell of its own to move")
    moved = min(logic, key=lambda inst: (inst.bbox().center().distance(centre), inst.bbox().left,
                                         inst.bbox().bottom))

    before = moved.dbbox()
    moved.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
    name = moved.property(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
    layout.write(args.damaged)

    print(f"moved {name or 'an unnamed instance'} ({moved.cell.name}) of {top.name} by {SITE_UM} um east, "
          f"from x {before.left:.3f} to {moved.dbbox().left:.3f} um at y {before.bottom:.3f} um")

    # Layer XOR of the damaged copy
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "layer_xor.py"),
               "--reference", args.gds, "--candidate", args.damaged, "--top", top.name]
    if args.out:
        command += ["--out", args.out]
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)

    # Exit status 2 is a check that could not run, which proves nothing here.
    reported = [" ".join(line[6:33].split()) for line in result.stdout.splitlines()
                if line.startswith("FAIL  ") and not line.startswith("FAIL  layer xor")]
    if result.returncode == 1 and reported:
        print(f"layer_xor.py fails on the damaged copy, as it must, on {len(reported)} layers below V1: "
              + ", ".join(reported))
        sys.exit(0)
    print(f"layer_xor.py did not fail on the moved cell (exit status {result.returncode})")
    sys.exit(1)


if __name__ == "__main__":
    main()
