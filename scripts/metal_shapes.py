#!/usr/bin/env python3
"""Measures the metal of a layout over its whole die.

Sign-off's drc check runs the flow's deck on a sample of a large die's windows,
and that deck measures spacing only between edges that project onto each
other, and on M1 to M3 gives no marker for line ends that face each other.
This check reads every shape of M1 to M9 in the GDS, merges each layer, and
measures on the whole die, with the numbers of the kit's rules named below:

  bend    M4 to M7 may not bend (M4.AUX.3 to M7.AUX.3): each concave corner
          of a merged shape is one fault.
  narrow  M4 to M7 shapes at least 44 nm along their layer's direction
          (M4.W.5 to M7.W.5); M8 and M9 at least 40 nm wide (M8.W.1, M9.W.1).
  gap     gaps at short edges. On M4 to M7, two line ends (edges across the
          layer's direction) that face each other closer than 40 nm,
          measured in any direction (M4.S.2 to M7.S.4 give 40 nm between
          tips). On M8 and M9, an edge shorter than 80 nm that faces another
          edge closer than 43 nm, or 46 nm when both are shorter than 80 nm,
          in any direction (M8.S.2, M8.S.3, M9.S.2, M9.S.3); a gap inside one
          shape (a notch) counts as well. On M1 to M3, two line ends (edges
          of 36 nm or shorter) of two shapes that face each other, measured
          square to the edges where they overlap, closer than 27 nm when
          both are 24 to 36 nm (M1.S.3 to M3.S.3) or 31 nm when one or both
          are under 24 nm (M1.S.4, M1.S.5 to M3.S.5).

Not measured on M1 to M3: a line end against a longer edge (tip to side,
S.2, 25 nm), line ends on adjacent tracks (corner to corner, S.6, which the
deck measures), and gaps inside one merged shape (the rules speak of two
shapes). Every layer is read from every cell of the GDS and merged. On M1 to
M3 a gap is left out where both of its edges, where they face each other,
are edges of the kit's standard cells (every cell that the platform's cell
LEFs name) alone: that is the cells' own layout. A gap with an edge of a wire,
via, pin or supply rail of the top or of a block below it counts.

With --odb in place of --gds it reads an OpenROAD database before detailed
routing instead (supply wires, their vias and the pins, through
metal_shapes_odb.py under 'openroad -python'), so that a floorplan can be
measured before it has a GDS; a database with signal wires fails there.
The GDS layer of each metal is read from the flow's deck and the direction of
each from the platform's technology LEF, at run time. Prints one line for
each fault (up to --show of each kind and layer), then
'PASS metal_shapes: ...' or 'FAIL metal_shapes: ...'. Anything it cannot
read is a failure.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

try:
    import klayout.db as kdb
except ImportError:
    print("FAIL metal_shapes: the klayout Python module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DECK = os.path.join(PLATFORM, "drc", "asap7.lydrc")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = os.path.join(PLATFORM, "lef", "asap7sc7p5t_*.lef")

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LOW_LAYERS = ["M1", "M2", "M3"]
TRACK_LAYERS = ["M4", "M5", "M6", "M7"]
# nm
TRACK_MIN_LENGTH = 44
WIDE_MIN_WIDTH = 40
TIP_GAP = 40
SHORT_EDGE = 80
SHORT_LONG_GAP = 43
SHORT_SHORT_GAP = 46
# M1 to M3: edge lengths and the gaps that they ask (nm)
LOW_TIP_EDGE = 24
LOW_SHORT_EDGE = 36
LOW_TIP_GAP = 31
LOW_SHORT_GAP = 27


def fail(message):
    print(f"FAIL metal_shapes: {message}")
    sys.exit(1)


def read_gds_layers(deck):
    if not os.path.isfile(deck):
        fail(f"no deck at {deck}")
    found = {}
    for line in open(deck):
        match = re.match(r"\s*m([1-9])\s*=\s*input\((\d+),\s*(\d+)\)", line)
        if match:
            found[f"M{match.group(1)}"] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in LAYERS if name not in found]
    if missing:
        fail(f"{deck} names no GDS layer for {', '.join(missing)}")
    return found


def read_directions(lef):
    if not os.path.isfile(lef):
        fail(f"no technology LEF at {lef}")
    directions = {}
    layer = None
    for line in open(lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", line)
        if match and layer:
            directions[layer] = match.group(1)
    missing = [name for name in LAYERS if name not in directions]
    if missing:
        fail(f"{lef} gives no direction for {', '.join(missing)}")
    return directions


def read_kit_cells(pattern):
    paths = sorted(glob.glob(pattern))
    if not paths:
        fail(f"no cell LEF matches {pattern}")
    names = set()
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                names.add(match.group(1))
    if not names:
        fail(f"the cell LEFs {pattern} name no cell")
    return names


def low_gap_bound(first, second, nm):
    """The gap (nm) that two facing edges on M1 to M3 ask, or None."""
    short, long = sorted((first.length(), second.length()))
    if long > LOW_SHORT_EDGE * nm:
        return None
    if short >= LOW_TIP_EDGE * nm:
        return LOW_SHORT_GAP
    return LOW_TIP_GAP


def concave_corners(polygon):
    """Concave corners of a polygon's hull and holes, as points."""
    corners = []
    contours = [list(polygon.each_point_hull())]
    contours += [list(polygon.each_point_hole(n)) for n in range(polygon.holes())]
    for points in contours:
        count = len(points)
        # KLayout runs a hull clockwise and a hole counter-clockwise, so the
        # metal lies to the right of each contour and turns left at a concave corner
        for i in range(count):
            a, b, c = points[i - 1], points[i], points[(i + 1) % count]
            cross = (b.x - a.x) * (c.y - b.y) - (b.y - a.y) * (c.x - b.x)
            if cross > 0:
                corners.append(b)
    return corners


def where(dbu, *points):
    return ", ".join(f"({p.x * dbu:.3f}, {p.y * dbu:.3f})" for p in points)


def centre(pair):
    box = pair.bbox()
    return kdb.Point((box.left + box.right) // 2, (box.bottom + box.top) // 2)


def read_odb(path, gds_layers):
    """A layout of one cell that holds the database's shapes on M4 to M9."""
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metal_shapes_odb.py")
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "shapes.txt")
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "1", helper,
                                 "--odb", path, "--out", dump], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(dump):
            fail(f"metal_shapes_odb.py could not read {path} (exit {result.returncode}): "
                 f"{(result.stdout + result.stderr).strip()[-500:]}")
        lines = open(dump).read().splitlines()
    if not lines or not lines[0].startswith("dbu_per_micron "):
        fail(f"metal_shapes_odb.py wrote no database unit for {path}")
    layout = kdb.Layout()
    layout.dbu = 1.0 / int(lines[0].split()[1])
    cell = layout.create_cell(os.path.basename(path))
    indexes = {name: layout.layer(*gds_layers[name]) for name in LAYERS}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5 or words[0] not in indexes:
            fail(f"metal_shapes_odb.py line {number} cannot be read: {line}")
        cell.shapes(indexes[words[0]]).insert(kdb.Box(*map(int, words[1:])))
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--odb")
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--cell-lefs", default=CELL_LEFS, help="glob of the kit's cell LEFs (cells left out on M1 to M3)")
    parser.add_argument("--show", type=int, default=10, help="faults printed of each kind and layer")
    args = parser.parse_args()

    gds_layers = read_gds_layers(args.deck)
    directions = read_directions(args.tech_lef)
    kit_cells = read_kit_cells(args.cell_lefs)
    if args.odb:
        layout = read_odb(args.odb, gds_layers)
        args.gds = args.odb
    else:
        if not os.path.isfile(args.gds):
            fail(f"no GDS at {args.gds}")
        layout = kdb.Layout()
        try:
            layout.read(args.gds)
        except Exception as error:  # noqa: BLE001 - any reader error is a failure
            fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells: name one with --top")
        top = tops[0]
    dbu = layout.dbu
    nm = round(0.001 / dbu)
    if abs(nm * dbu - 0.001) > 1e-12:
        fail(f"database unit {dbu} um is not a whole fraction of 1 nm")

    kit_indexes = [cell.cell_index() for cell in layout.each_cell() if cell.name in kit_cells]
    counts = {}
    shapes = 0
    for name in LAYERS:
        number, datatype = gds_layers[name]
        index = layout.find_layer(number, datatype)
        region = kdb.Region()
        kit = kdb.Region()
        if index is not None:
            region = kdb.Region(top.begin_shapes_rec(index))
            if name in LOW_LAYERS and kit_indexes:
                shapes_in = top.begin_shapes_rec(index)
                shapes_in.unselect_all_cells()
                shapes_in.select_cells(kit_indexes)
                kit = kdb.Region(shapes_in)
        region.merged_semantics = True
        merged = region.merged()
        shapes += merged.count()
        direction = directions[name]
        faults = {"bend": [], "narrow": [], "gap": []}

        if name in LOW_LAYERS:
            limit = LOW_TIP_GAP * nm
            found = kdb.EdgePairs()
            for check in (merged.isolated_check,):
                for pair in check(limit, True, kdb.Metrics.Projection).each():
                    bound = low_gap_bound(pair.first, pair.second, nm)
                    if bound is not None and pair.distance() < bound * nm:
                        found.insert(pair)
            # a gap whose two edges, where they face each other, are edges
            # of the cells' own metal is the cells' layout
            near = kdb.Edges()
            if not found.is_empty() and not kit.is_empty():
                near = kit.merged().edges().interacting(found.polygons(1))
            for pair in found.each():
                bound = low_gap_bound(pair.first, pair.second, nm) * nm
                parts = [pair.first.clipped(pair.second.bbox().enlarged(bound, bound)),
                         pair.second.clipped(pair.first.bbox().enlarged(bound, bound))]
                if all(part is not None and (kdb.Edges([part]) - near).is_empty() for part in parts):
                    continue
                faults["gap"].append(
                    f"{name} {pair.distance() * dbu * 1000:.0f} nm at a short edge "
                    f"(bound {low_gap_bound(pair.first, pair.second, nm)} nm) at "
                    f"{where(dbu, min(pair.first, pair.second, key=lambda e: e.length()).bbox().center())} um")
        elif name in TRACK_LAYERS:
            for polygon in merged.each():
                if polygon.is_box():
                    continue
                for point in concave_corners(polygon):
                    faults["bend"].append(f"{name} bend at {where(dbu, point)} um")
            # the edges across the layer's direction: a shape's ends, where it
            # is shorter along the direction than the rule, and the line ends
            # that face each other
            ends = merged.edges().with_angle(0 if direction == "VERTICAL" else 90, False)
            for pair in ends.width_check(TRACK_MIN_LENGTH * nm, False, kdb.Metrics.Projection).each():
                faults["narrow"].append(
                    f"{name} {pair.distance() * dbu * 1000:.0f} nm along its direction at "
                    f"{where(dbu, centre(pair))} um")
            for pair in ends.space_check(TIP_GAP * nm, False, kdb.Metrics.Euclidian).each():
                faults["gap"].append(
                    f"{name} {pair.distance() * dbu * 1000:.0f} nm between line ends at "
                    f"{where(dbu, centre(pair))} um")
        else:
            for pair in merged.width_check(WIDE_MIN_WIDTH * nm, False, kdb.Metrics.Euclidian).each():
                faults["narrow"].append(
                    f"{name} {pair.distance() * dbu * 1000:.0f} nm wide at {where(dbu, centre(pair))} um")
            limit = SHORT_SHORT_GAP * nm
            pairs = list(merged.space_check(limit, True, kdb.Metrics.Euclidian).each())
            pairs += list(merged.notch_check(limit, True, kdb.Metrics.Euclidian).each())
            for pair in pairs:
                short = [edge.length() < SHORT_EDGE * nm for edge in (pair.first, pair.second)]
                if not any(short):
                    continue
                bound = SHORT_SHORT_GAP if all(short) else SHORT_LONG_GAP
                if pair.distance() < bound * nm:
                    faults["gap"].append(
                        f"{name} {pair.distance() * dbu * 1000:.0f} nm at a short edge (bound {bound} nm) at "
                        f"{where(dbu, min(pair.first, pair.second, key=lambda e: e.length()).bbox().center())} um")

        for kind, lines in faults.items():
            counts[(name, kind)] = len(lines)
            for line in lines[:args.show]:
                print(f"{kind}: {line}")
            if len(lines) > args.show:
                print(f"{kind}: {name}: {len(lines) - args.show} more")
        print(f"{name}: {merged.count()} merged shapes, "
              + ", ".join(f"{kind} {len(lines)}" for kind, lines in faults.items()))

    if shapes == 0:
        fail(f"{args.gds} has no shape on {', '.join(LAYERS)}")
    for name in LAYERS:
        if not any(counts.get((name, kind)) is not None for kind in ("bend", "narrow", "gap")):
            fail(f"{name} was not measured")
    total = sum(counts.values())
    summary = ", ".join(f"{kind} {sum(n for (layer, k), n in counts.items() if k == kind)}"
                        for kind in ("bend", "narrow", "gap"))
    if total:
        print(f"FAIL metal_shapes: {total} faults on M1 to M9 of {top.name} ({summary}), {shapes} merged shapes")
        sys.exit(1)
    print(f"PASS metal_shapes: no bend, narrow shape or gap at a short edge on M1 to M9 of {top.name}, "
          f"{shapes} merged shapes")


if __name__ == "__main__":
    main()
