"""Writes a copy of a GDS with one fill tile moved, the bad input that make check-gds-layers-fault
gives the GDS layer check.

The tile is the first top-level instance of a fill cell with shapes on Activ's filler datatype
(1/22), moved 0.5 um to the right; the rest of the copy is as read.
"""
import argparse
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
if len(layout.top_cells()) != 1:
    sys.exit(f"move fill tile: {arguments.source} must have one top cell")
top = layout.top_cells()[0]
fill = layout.find_layer(*ACTIV_FILL)
if fill is None:
    sys.exit(f"move fill tile: {arguments.source} has no Activ fill (1/22)")

# A fill tile is a child cell with shapes on Activ fill; the top cell may also hold tiles as shapes
moved = None
for instance in top.each_inst():
    if not instance.cell.shapes(fill).is_empty():
        moved = f"instance of {instance.cell.name} at {instance.trans}"
        instance.transform(db.Trans(db.Vector(round(0.5 / layout.dbu), 0)))
        break
if moved is None:
    for shape in top.shapes(fill).each():
        moved = f"shape {shape}"
        shape.transform(db.Trans(db.Vector(round(0.5 / layout.dbu), 0)))
        break
if moved is None:
    sys.exit(f"move fill tile: no Activ fill tile in the top cell of {arguments.source}")
layout.write(arguments.output)
print(f"move fill tile: moved the {moved} by 0.5 um into {arguments.output}")
