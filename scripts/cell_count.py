#!/usr/bin/env python3
"""Cells by module and by threshold flavour, from Yosys's synth_stat.txt."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def modules_of(text):
    """{module: {cell type: count}} for each module's own cells, submodules left out."""
    found = {}
    for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
        if name == "design hierarchy":
            continue
        cells = {}
        for count, area, cell in re.findall(r"^\s+(\d+)\s+([-\d.E+]+)\s+(\S+_ASAP7_75t_\w+|fakeram\w+)\s*$",
                                            body, re.M):
            cells[cell] = (int(count), float(area))
        found[name] = cells
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share of cells, percent")
    options = parser.parse_args()
    text = Path(options.stat).read_text()
    modules = modules_of(text)
    if not modules:
        sys.exit(f"cell_count: no module statistics in {options.stat}")

    by_module = defaultdict(Counter)
    areas = Counter()
    for name, cells in modules.items():
        base = name.lstrip("\\").split("$")[0]
        by_module[base].update({cell: count for cell, (count, _) in cells.items()})
        areas[base] += sum(area for cell, (_, area) in cells.items() if not cell.startswith("fakeram"))

    flavours = Counter()
    total = 0
    print(f"{'module':<24} {'cells':>8} {'flops':>7} {'um2':>9}")
    for base in sorted(by_module, key=lambda name: -sum(by_module[name].values())):
        cells = by_module[base]
        count = sum(cells.values())
        flops = sum(number for cell, number in cells.items() if re.match(r"(DFF|SDF)", cell))
        total += count
        for cell, number in cells.items():
            found = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
            flavours[found.group(1) if found else "macro"] += number
        print(f"{base:<24} {count:>8} {flops:>7} {areas[base]:>9.1f}")
    print(f"{'total':<24} {total:>8} {'':>7} {sum(areas.values()):>9.1f}")

    standard = sum(number for flavour, number in flavours.items() if flavour != "macro")
    shares = {flavour: 100.0 * flavours[flavour] / standard for flavour in ("L", "R", "SL")}
    print("threshold flavours: " + ", ".join(f"{flavour}VT {share:.1f}%" for flavour, share in shares.items()))
    if shares["SL"] > options.slvt_max:
        sys.exit(f"cell_count: SLVT is {shares['SL']:.1f}% of cells, above {options.slvt_max}%")


if __name__ == "__main__":
    main()
