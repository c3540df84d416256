#!/usr/bin/env python3
# ============================================================================
# antenna_long_wire.py  Bad input for the strict antenna check
# ============================================================================
# Writes a GDS with one transistor gate (0.5 x 0.13 um of GatPoly over Activ)
# whose poly is contacted to a Metal1 wire of 200 x 1 um and nothing else:
# a Metal1 ratio of about 3000 against the rule's 200, with no diode.
#
#   antenna_long_wire.py OUT.gds      (top cell: antenna_case)
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(top, layout, GATPOLY, 0.435, -0.3, 0.565, 1.4)
    box(top, layout, GATPOLY, 0.3, 1.0, 0.7, 1.4)
    box(top, layout, CONT, 0.41, 1.11, 0.57, 1.27)
    box(top, layout, METAL1, 0.3, 1.0, 200.3, 2.0)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
