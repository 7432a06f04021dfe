#!/usr/bin/env python3
"""Write a copy of a layout with one shape of one layer moved, for the
self-test of the mask comparison."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--layer", type=int, required=True)
parser.add_argument("--datatype", type=int, default=0)
parser.add_argument("--shift-um", type=float, default=0.5)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
index = layout.find_layer(args.layer, args.datatype)
if index is None:
    raise SystemExit(f"{args.input} has no layer {args.layer}/{args.datatype}")
shapes = top.shapes(index)
if shapes.is_empty():
    raise SystemExit(f"the top cell of {args.input} has no shape on {args.layer}/{args.datatype}")
shape = next(iter(shapes.each()))
before = shape.bbox()
shape.transform(db.Trans(db.Vector(0, round(args.shift_um / layout.dbu))))
print(f"moved {before} to {shape.bbox()} on {args.layer}/{args.datatype}")
layout.write(args.output)
