"""Writes a GDS with one transistor gate on a long Metal1 wire and no diode."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--wire-length", type=float, default=500.0)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_case")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(layer, 0)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


# GATE
# 0.13 um2 of gate under GatPoly, with the poly led off the active area to a
# contact.
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.9, -0.5, 1.03, 2.0)
box(5, 0.9, 1.5, 1.8, 2.0)
box(6, 1.5, 1.67, 1.66, 1.83)

# WIRE
# 0.3 um of Metal1 for every micron of length, so 500 um give a ratio of
# about 1,150 against the kit's limit of 200.
box(8, 1.4, 1.6, 1.4 + args.wire_length, 1.9)

layout.write(args.out)
print(f"wrote {args.out}: gate 0.13 um2, Metal1 {0.3 * args.wire_length:.1f} um2")
