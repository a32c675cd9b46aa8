#!/usr/bin/env python3
# Edited copy of a GDS for the layer comparison

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("gds edit: no klayout module in this Python; run it with $PYTHON_EXE")

parser = argparse.ArgumentParser(description="Copy a GDS with one rectangle added to its top cell.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--layer", default="11/0", help="layer/datatype of the rectangle (default: Active)")
parser.add_argument("--size", type=float, default=0.5, help="side of the square in um, at the top cell's centre")
parser.add_argument("--rename", help="new name of the top cell")
args = parser.parse_args()

# Read the source
layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
layer, datatype = (int(number) for number in args.layer.split("/"))

# Add the square and write the copy
centre = top.dbbox().center()
half = args.size / 2
top.shapes(layout.layer(layer, datatype)).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
if args.rename:
    top.name = args.rename
layout.write(args.output)
print(f"gds edit: {args.output} holds a {args.size} um square on {layer}/{datatype} at "
      f"({centre.x:.3f}, {centre.y:.3f}) in {top.name}")
