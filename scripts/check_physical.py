# ============================================================================
# check_physical.py : SLVT share, utilization and plain channel widths
# ============================================================================

# Run with: openroad -python -exit scripts/check_physical.py --db final.odb --level LEVEL
# Exit status 1 on any miss.

import argparse
import os
import re
import sys

from openroad import Design, Tech

SLVT_SHARE_MAX = 0.25
PLAIN_CHANNEL_MAX_UM = 10.0
NOT_INSTANCES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")
# Fill and decap take no part in utilization; taps do, since they hold sites.
NOT_UTILIZED = ("CORE_SPACER",)


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(blocks):
    """Gaps between facing blocks with no other block between them.

    Each gap is (name, name, width, rectangle); the rectangle spans the
    stretch over which the two blocks face each other.
    """
    found = []
    for first in blocks:
        for second in blocks:
            a, b = first.getBBox(), second.getBBox()
            if first is second:
                continue
            if b.xMin() >= a.xMax() and overlap(a.yMin(), a.yMax(), b.yMin(), b.yMax()) > 0:
                rect = (a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax()))
                width = b.xMin() - a.xMax()
            elif b.yMin() >= a.yMax() and overlap(a.xMin(), a.xMax(), b.xMin(), b.xMax()) > 0:
                rect = (max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin())
                width = b.yMin() - a.yMax()
            else:
                continue
            between = [other for other in blocks if other is not first and other is not second
                       and overlap(rect[0], rect[2], other.getBBox().xMin(), other.getBBox().xMax()) > 0
                       and overlap(rect[1], rect[3], other.getBBox().yMin(), other.getBBox().yMax()) > 0]
            if not between:
                found.append((first.getName(), second.getName(), width, rect))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    def fail(message):
        print(f"FAIL  physical {args.level}: {message}")
        sys.exit(1)

    if not os.path.isfile(args.db):
        fail(f"missing file {args.db}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        fail(f"{args.db} holds no design")
    dbu = block.getDbUnitsPerMicron()
    misses = []

    # ------------------------------------------------------------------------
    # Threshold flavours
    # ------------------------------------------------------------------------
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getMaster().getType().startswith("CORE")]
    instances = [inst for inst in cells if inst.getMaster().getType() not in NOT_INSTANCES]
    if not instances:
        fail("no standard cells")
    flavours = {}
    for inst in instances:
        match = re.search(r"_ASAP7_75t_(\w+)$", inst.getMaster().getName())
        if match is None:
            fail(f"{inst.getName()} is a {inst.getMaster().getName()}, of no known flavour")
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    slvt = flavours.get("SL", 0) / len(instances)
    mix = ", ".join(f"{tag}VT {count}" for tag, count in sorted(flavours.items()))
    print(f"{'PASS' if slvt <= SLVT_SHARE_MAX else 'FAIL'}  SLVT share {100 * slvt:.1f}% of {len(instances)} "
          f"instances (at most {100 * SLVT_SHARE_MAX:.0f}%), {mix}")
    if slvt > SLVT_SHARE_MAX:
        misses.append("SLVT share")

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    core = block.getCoreArea()
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    block_area = sum(area(inst.getBBox()) for inst in blocks)
    cell_area = sum(area(inst.getBBox()) for inst in cells if inst.getMaster().getType() not in NOT_UTILIZED)
    free = area(core) - block_area
    utilization = cell_area / free
    with_blocks = (cell_area + block_area) / area(core)
    print(f"      utilization {100 * utilization:.1f}% of the core outside {len(blocks)} macros and partitions "
          f"({cell_area / dbu ** 2:.0f} of {free / dbu ** 2:.0f} um2), {100 * with_blocks:.1f}% with them")

    # ------------------------------------------------------------------------
    # Channels
    # ------------------------------------------------------------------------
    # A channel with no logic cell in it is plain. Logic channels are listed
    # with their cell count and are not limited here.
    plain_widths = []
    for first, second, width, (x0, y0, x1, y1) in sorted(channels(blocks), key=lambda gap: gap[2]):
        inside = sum(1 for inst in instances
                     if overlap(x0, x1, inst.getBBox().xMin(), inst.getBBox().xMax()) > 0
                     and overlap(y0, y1, inst.getBBox().yMin(), inst.getBBox().yMax()) > 0)
        if inside:
            print(f"      logic channel {first} | {second}: {width / dbu:.2f} um, {inside} cells")
            continue
        passed = width <= PLAIN_CHANNEL_MAX_UM * dbu
        plain_widths.append(width / dbu)
        print(f"{'PASS' if passed else 'FAIL'}  plain channel {first} | {second}: {width / dbu:.2f} um "
              f"(at most {PLAIN_CHANNEL_MAX_UM:.0f})")
        if not passed:
            misses.append(f"channel {first} | {second}")

    widest = f"widest plain channel {max(plain_widths):.2f} um" if plain_widths else "no plain channels"
    print(f"{'PASS' if not misses else 'FAIL'}  physical {args.level}: SLVT {100 * slvt:.1f}%, "
          f"utilization {100 * utilization:.1f}%, {widest}"
          + (f", misses: {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
