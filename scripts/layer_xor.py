# ============================================================================
# layer_xor.py : layer by layer XOR of two GDS files
# ============================================================================

# Run with: $PYTHON_EXE scripts/layer_xor.py --reference A.gds --candidate B.gds [--top CELL] [--out FILE]
# Exit status 1 if a layer below V1 differs, 2 if the check cannot run.

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 2

# ----------------------------------------------------------------------------
# ASAP7 layer classes
# ----------------------------------------------------------------------------
# Layer numbers are those of the kit's layer map
# /opt/pdk/asap7/cdslib/asap7_TechLib_10/asap7_TechLib_08.layermap. Pad is
# missing there and comes from table 2.3.1 of the design rule manual
# /opt/pdk/asap7/docs/asap7_drm_201207a.pdf.
UPPER_LAYERS = {
    21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7",
    80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad",
}

# BOUNDARY (100) and TEXT (101) are from the same map, the die area from
# asap7_fromAPR_08b.layermap (235/5) and the flow's asap7.lyt (235/0).
MARKER_LAYERS = {100: "BOUNDARY", 101: "TEXT", 235: "DIEAREA"}

# A layer number in neither list is held to the rule of devices, M1 and V0,
# since an unknown layer may well be a mask. Texts take the class of their
# layer number, so a pin label on M1 (19/251) must match while one on M2 may
# move with its wire, and names on TEXT are only reported.


def layer_class(layer):
    if layer in UPPER_LAYERS:
        return "upper"
    if layer in MARKER_LAYERS:
        return "marker"
    return "lower"


def kit_layer_names():
    """Layer names of the kit's KLayout layer properties, by (layer, datatype)."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    names = {}
    try:
        tree = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
    except (OSError, ElementTree.ParseError):
        return names
    for node in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", node.findtext("source") or "")
        if source:
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
            if name:
                names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def layer_name(names, info):
    key = (info.layer, info.datatype)
    if key in names:
        return names[key]
    base = UPPER_LAYERS.get(info.layer) or MARKER_LAYERS.get(info.layer) or info.name
    return f"{base} {info.datatype}" if base else ""


# ----------------------------------------------------------------------------
# Comparison of one layer
# ----------------------------------------------------------------------------
def polygon_difference(reference_top, candidate_top, reference_layer, candidate_layer, store):
    reference = db.Region(reference_top.begin_shapes_rec(reference_layer), store)
    candidate = db.Region(candidate_top.begin_shapes_rec(candidate_layer), store)
    return reference ^ candidate


def text_difference(reference_top, candidate_top, reference_layer, candidate_layer, store):
    """Texts in one file and not the other, matched by string and position."""
    reference = db.Texts(reference_top.begin_shapes_rec(reference_layer), store)
    candidate = db.Texts(candidate_top.begin_shapes_rec(candidate_layer), store)
    if reference.is_empty() and candidate.is_empty():
        return 0
    # A text becomes a 2x2 dbu box carrying its string, and only boxes of
    # the same string cancel, so a renamed label in place is still caught.
    reference_boxes = reference.polygons(1, "text")
    candidate_boxes = candidate.polygons(1, "text")
    same = db.Region.SamePropertiesConstraint
    missing = reference_boxes.not_(candidate_boxes, same)
    added = candidate_boxes.not_(reference_boxes, same)
    return missing.count() + added.count()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    def finish(status):
        if args.out:
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            with open(args.out, "w") as out:
                out.write("\n".join(lines) + "\n")
        sys.exit(status)

    def cannot_run(message):
        report(f"FAIL  layer xor: {message}")
        finish(2)

    start = time.time()

    # Layouts and top cells
    layouts = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            cannot_run(f"cannot read the {role} {path}: {str(error).splitlines()[0]}")
        layouts[role] = layout
    reference, candidate = layouts["reference"], layouts["candidate"]

    if reference.dbu != candidate.dbu:
        cannot_run(f"database units differ, {reference.dbu} um against {candidate.dbu} um")

    tops = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        layout = layouts[role]
        if args.top:
            cell = layout.cell(args.top)
            if cell is None:
                cannot_run(f"the {role} {path} has no cell {args.top}")
        else:
            top_cells = layout.top_cells()
            if len(top_cells) != 1:
                cannot_run(f"the {role} {path} has {len(top_cells)} top cells, name one with --top")
            cell = top_cells[0]
        tops[role] = cell
    if tops["reference"].name != tops["candidate"].name:
        cannot_run(f"top cells differ, {tops['reference'].name} against {tops['candidate'].name}")
    top_name = tops["reference"].name

    report(f"layer xor {top_name}: reference {args.reference}, candidate {args.candidate}")

    # Layers of either file, made empty in the other where missing
    infos = {}
    presence = {}
    for role, layout in layouts.items():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            infos.setdefault(key, info)
            presence.setdefault(key, set()).add(role)
    for key in infos:
        for layout in layouts.values():
            layout.layer(key[0], key[1])

    names = kit_layer_names()
    store = db.DeepShapeStore()
    store.threads = THREADS

    failed = []
    changed = []
    report(f"      {'layer':<9}{'name':<18}{'class':<10}{'polygons':>10}{'area um2':>14}{'texts':>8}  result")
    for key in sorted(infos):
        info = infos[key]
        name = layer_name(names, info)
        kind = layer_class(info.layer)
        reference_layer = reference.find_layer(key[0], key[1])
        candidate_layer = candidate.find_layer(key[0], key[1])

        difference = polygon_difference(tops["reference"], tops["candidate"], reference_layer, candidate_layer, store)
        polygons = difference.count()
        area = difference.area() * reference.dbu ** 2
        texts = text_difference(tops["reference"], tops["candidate"], reference_layer, candidate_layer, store)

        if len(presence[key]) == 1:
            only = next(iter(presence[key]))
            state = f"only in the {only}"
        elif polygons or texts:
            state = "differs"
        else:
            state = "same"

        label = f"{key[0]}/{key[1]}"
        if state != "same":
            changed.append(f"{label} {name}".strip())
        if state != "same" and kind == "lower":
            prefix = "FAIL  "
            failed.append(f"{label} {name}".strip())
        else:
            prefix = "      "
            if state != "same":
                state += ", allowed"
        report(f"{prefix}{label:<9}{name:<18}{kind:<10}{polygons:>10}{area:>14.4f}{texts:>8}  {state}")

    seconds = time.time() - start
    allowed = [layer for layer in changed if layer not in failed]
    if failed:
        report(f"FAIL  layer xor {top_name}: {len(failed)} of {len(infos)} layers below V1 differ "
               f"({', '.join(failed)}), {len(allowed)} others differ, {seconds:.0f} s")
        finish(1)
    report(f"PASS  layer xor {top_name}: {len(infos)} layers, every layer below V1 identical, "
           f"{len(allowed)} from V1 up or markers differ{': ' + ', '.join(allowed) if allowed else ''}, "
           f"{seconds:.0f} s")
    finish(0)


if __name__ == "__main__":
    main()
