#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cell count, flavour mix and estimate from Yosys stat
# ============================================================================

import argparse
import re
import sys


def read_cells(path):
    """Cell counts by library cell from the last design summary of a stat report."""
    text = open(path).read()
    block = text.split("=== design hierarchy ===")[-1] if "design hierarchy" in text else text
    cells = {}
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+)\s*$", block, re.M):
        cells[name] = cells.get(name, 0) + int(count)
    area = re.findall(r"Chip area for (?:top )?module.*?:\s+([\d.]+)", text)
    return cells, float(area[-1]) if area else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("estimate", nargs="?", type=int, default=0)
    parser.add_argument("--count", action="store_true", help="print the standard cell count only")
    args = parser.parse_args()

    cells, area = read_cells(args.stat)
    standard = {name: n for name, n in cells.items() if "_ASAP7_75t_" in name}
    others = {name: n for name, n in cells.items() if name.startswith(("fake", "pbr_"))}
    total = sum(standard.values())
    if args.count:
        print(total)
        return 0

    flavours = {"L": 0, "R": 0, "SL": 0}
    for name, n in standard.items():
        flavours[name.rsplit("_", 1)[1]] += n
    flops = sum(n for name, n in standard.items() if name.startswith(("DFF", "SDF")))
    gates = sum(n for name, n in standard.items() if name.startswith("ICG"))

    print(f"standard cells   {total:8d}")
    if args.estimate:
        print(f"estimate         {args.estimate:8d}   ({100.0 * (total - args.estimate) / args.estimate:+.1f}%)")
    print(f"flops            {flops:8d}")
    print(f"clock gates      {gates:8d}")
    for tag, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * flavours[tag] / total if total else 0.0
        print(f"{label:<16} {flavours[tag]:8d}   {share:5.1f}%")
    for name, n in sorted(others.items()):
        print(f"{name:<16} {n:8d}")
    print(f"chip area um2    {area:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
