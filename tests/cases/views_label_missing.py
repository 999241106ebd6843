#!/usr/bin/env python3
"""Layout view without the label of one pin"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="cand_ready")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# Delete every text of the pin in the top cell
removed = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in list(shapes.each(db.Shapes.STexts)):
        if shape.text_string == args.pin:
            shapes.erase(shape)
            removed += 1
if not removed:
    print(f"label case: no label {args.pin} in {args.gds}")
    sys.exit(1)

layout.write(args.out)
print(f"label case: wrote {args.out} without {removed} labels of {args.pin}")
