#!/usr/bin/env python3
"""Writes the test layouts of scripts/metal_shapes.py (run with $PYTHON_EXE).

usage: metal_shapes_case.py good|bad OUT.gds

good: a grid of M7 straps with M8 straps over them, M7 line ends 48 nm apart
on one track, M8 stubs 60 nm wide 50 nm from a strap; on M2 two 18 nm line
ends 31 nm apart on one track, two 36 nm line ends 27 nm apart, two line
ends on adjacent tracks at the same place; an instance of a kit cell
(INVx1_ASAP7_75t_R, drawn here) with two M1 line ends 10 nm apart inside it:
no fault.
bad: the same, plus one fault of each kind that the check measures:
  - the M7 piece of the top grid above slice 0 in run t47's layout: 544 x 27
    nm, with a via's M7 landing of 522 x 32 nm across it (bends, and under 44
    nm along M7);
  - two M7 line ends on adjacent tracks, 10 nm apart along the track and
    32 nm across it (33.5 nm);
  - an M7 ring whose hole has concave corners of the metal;
  - an M8 stub 60 nm wide whose end edge lies 42 nm from a strap's edge
    (a short edge against a long one, under 43 nm);
  - two M8 stubs 60 nm wide whose end edges face 44 nm apart (two short
    edges, under 46 nm);
  - two 18 nm M2 line ends 20 nm apart on one track (M2.S.4 asks 31 nm);
  - two 18 nm M3 line ends 25 nm apart on one track (M3.S.4);
  - two 18 nm M1 line ends 30 nm apart on one track (M1.S.4);
  - two 36 nm M2 line ends 26 nm apart (M2.S.3 asks 27 nm);
  - a top-level M1 line end 20 nm from a line end inside the kit cell's
    instance (M1.S.4).
The GDS layers are the flow deck's (M1 19/0, M2 20/0, M3 30/0, M7 70/0,
M8 80/0), as the check reads them.
"""

import sys

import klayout.db as kdb

if len(sys.argv) != 3 or sys.argv[1] not in ("good", "bad"):
    sys.exit(__doc__)
kind, out = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal_case")
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)
m3 = layout.layer(30, 0)
m7 = layout.layer(70, 0)
m8 = layout.layer(80, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(kdb.Box(x0, y0, x1, y1))


# M7 straps, 544 nm wide, and M8 straps, 2 um wide, in nm
for x in (0, 21600):
    box(m7, x, 0, x + 544, 20000)
for y in (2000, 8000):
    box(m8, 0, y, 30000, y + 2000)
# M7 wires on a 64 nm pitch, 32 nm wide: two line ends 48 nm apart on one track
box(m7, 5000, 1000, 5032, 3000)
box(m7, 5000, 3048, 5032, 5000)
# M8 stubs 60 nm wide, 50 nm below a strap (short edge against long: 43 nm)
box(m8, 12000, 1000, 12060, 1950)
# M2 (horizontal): 18 nm line ends 31 nm apart, 36 nm ends 27 nm apart, and
# line ends on adjacent tracks (36 nm pitch) at the same x
box(m2, 1000, 10000, 1500, 10018)
box(m2, 1531, 10000, 2000, 10018)
box(m2, 1000, 10200, 1500, 10236)
box(m2, 1527, 10200, 2000, 10236)
box(m2, 1000, 10400, 1500, 10418)
box(m2, 1000, 10436, 1500, 10454)
# a kit cell with two M1 line ends 10 nm apart inside it, and one instance
cell = layout.create_cell("INVx1_ASAP7_75t_R")
cell.shapes(m1).insert(kdb.Box(0, 0, 18, 100))
cell.shapes(m1).insert(kdb.Box(0, 110, 18, 200))
top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Point(3000, 10000))))

if kind == "bad":
    # the top grid's piece above slice 0, with its via's landing
    box(m7, 47096, 14792, 47640, 14819)
    box(m7, 47107, 14789, 47629, 14821)
    # line ends on adjacent tracks: 10 nm along, 32 nm across
    box(m7, 6000, 1000, 6032, 3000)
    box(m7, 6064, 3010, 6096, 5000)
    # a ring: its hole's corners are concave corners of the metal
    ring = kdb.Polygon(kdb.Box(9000, 6000, 10000, 7000))
    ring.insert_hole(kdb.Box(9200, 6200, 9800, 6800))
    top.shapes(m7).insert(ring)
    # M8: a stub's end 42 nm below a strap's edge
    box(m8, 14000, 1000, 14060, 1958)
    # M8: two stubs' ends 44 nm apart
    box(m8, 16000, 5000, 16060, 6000)
    box(m8, 16000, 6044, 16060, 7000)
    # M2, M3 and M1 line ends too close on one track
    box(m2, 1000, 11000, 1500, 11018)
    box(m2, 1520, 11000, 2000, 11018)
    box(m3, 1000, 12000, 1018, 12500)
    box(m3, 1000, 12525, 1018, 13000)
    box(m1, 2000, 12000, 2018, 12500)
    box(m1, 2000, 12530, 2018, 13000)
    box(m2, 1000, 11200, 1500, 11236)
    box(m2, 1526, 11200, 2000, 11236)
    # a top M1 wire whose end lies 20 nm above the cell's upper line end
    box(m1, 3000, 10220, 3018, 10600)

layout.write(out)
print(f"metal_shapes_case.py: wrote the {kind} case to {out}")
