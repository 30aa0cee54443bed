"""Writes the M1 to M9 shapes of an OpenROAD database for scripts/metal_shapes.py.

Run by metal_shapes.py --odb under 'openroad -python', on a database before
detailed routing (a floorplan). Writes one line for each shape, 'LAYER x0 y0
x1 y1' in database units, after a first line 'dbu_per_micron N': supply wires
and their vias, and the top's pins. Instances' own shapes are not read (a
block's metal is in its own layout). A database with signal wires fails, since
they are not read: its GDS is measured instead.
"""

import argparse
import sys

import odb

LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}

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


routed = 0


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
    if net.getWire() is not None:
        routed += 1
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            write(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
out.close()
if routed:
    print(f"metal_shapes_odb.py: {args.odb} has {routed} nets with signal wires, which this reader leaves out: "
          "measure the GDS instead")
    sys.exit(1)
print(f"metal_shapes_odb.py: wrote the shapes of {args.odb}")
