#!/usr/bin/env python3
"""Writes the test layouts of scripts/metal_shapes.py (run with $PYTHON_EXE).

usage: metal_shapes_case.py good|bad OUT.gds

good: a grid of M7 straps with M8 straps over them, M7 line ends 48 nm apart
on one track, M8 stubs 60 nm wide 50 nm from a strap: no fault.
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
    edges, under 46 nm).
The GDS layers are the flow deck's (M7 70/0, M8 80/0), as the check reads them.
"""

import sys

import klayout.db as kdb

if len(sys.argv) != 3 or sys.argv[1] not in ("good", "bad"):
    sys.exit(__doc__)
kind, out = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal_case")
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

layout.write(out)
print(f"metal_shapes_case.py: wrote the {kind} case to {out}")
