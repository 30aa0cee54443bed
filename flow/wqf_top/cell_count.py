#!/usr/bin/env python3
"""Cell counts of the synthesized top and of the whole block, against the plan's estimates."""

import argparse
import os
import re
import sys

TOP_ESTIMATE = 13000
TOTAL_ESTIMATE = 113000
SLICES = 4
MACROS = ("wqf_slice", "fakeregfile_128x64", "fakeram")


def count(stat, top):
    """Cells of the design hierarchy's top, macros left out."""
    text = open(stat).read()
    hierarchy = text.split("=== design hierarchy ===")
    if len(hierarchy) < 2:
        sys.exit(f"cell_count.py: no design hierarchy in {stat}")
    found = re.search(rf"^\s+(\d+)\s+\S+\s+{top}$", hierarchy[1], re.M)
    if not found:
        sys.exit(f"cell_count.py: no count for {top} in {stat}")
    cells = int(found.group(1))
    macros = 0
    for name in MACROS:
        if name == top:
            continue
        for hit in re.finditer(rf"^\s+(\d+)\s+\S+\s+{name}\w*$", hierarchy[1], re.M):
            macros += int(hit.group(1))
    return cells - macros


parser = argparse.ArgumentParser()
parser.add_argument("top_stat")
parser.add_argument("--slice-stat")
args = parser.parse_args()

top = count(args.top_stat, "wqf_top")
print(f"wqf_top: {top} cells, {100.0 * top / TOP_ESTIMATE:.0f}% of the plan's {TOP_ESTIMATE}")
if args.slice_stat and os.path.exists(args.slice_stat):
    slice_cells = count(args.slice_stat, "wqf_slice")
    total = top + SLICES * slice_cells
    print(f"wqf_slice: {slice_cells} cells; total {total} cells, {100.0 * total / TOTAL_ESTIMATE:.0f}% of the plan's {TOTAL_ESTIMATE}")
else:
    print(f"wqf_slice: no synthesis report at {args.slice_stat}; the total is not counted")
