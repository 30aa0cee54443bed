"""Writes the M4 to M9 shapes of an OpenROAD database for scripts/metal_shapes.py.

Run by metal_shapes.py --odb under 'openroad -python'. Writes one line for each
shape, 'LAYER x0 y0 x1 y1' in database units, after a first line
'dbu_per_micron N': supply wires and their vias, signal wires and their vias,
and the top's pins. Instances' own shapes are not read (a block's metal is in
its own layout).
"""

import argparse
import sys

import odb

LAYERS = {"M4", "M5", "M6", "M7", "M8", "M9"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None or db.getChip() is None:
    print(f"metal_shapes_odb.py: cannot read {args.odb}")
    sys.exit(1)
block = db.getChip().getBlock()
out = open(args.out, "w")
out.write(f"dbu_per_micron {block.getDbUnitsPerMicron()}\n")


def write(layer, x0, y0, x1, y1):
    if layer is not None and layer.getName() in LAYERS:
        out.write(f"{layer.getName()} {x0} {y0} {x1} {y1}\n")


def write_via(via, x, y):
    for box in via.getBoxes():
        write(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                write_via(box.getBlockVia() or box.getTechVia(), x, y)
            else:
                write(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    wire = net.getWire()
    if wire is None:
        continue
    shapes = odb.dbWireShapeItr()
    shapes.begin(wire)
    shape = odb.dbShape()
    while shapes.next(shape):
        if shape.isVia():
            for box in shape.getViaBoxes():
                write(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        else:
            write(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            write(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
out.close()
print(f"metal_shapes_odb.py: wrote the shapes of {args.odb}")
