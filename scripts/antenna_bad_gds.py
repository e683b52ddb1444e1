# ==============================================================================
# antenna_bad_gds.py
# Small layout that breaks the antenna rule
# ==============================================================================

import sys

import klayout.db as db

ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


# One transistor gate of 0.13 x 0.5 um on a Metal1 wire of 0.26 x 150 um,
# with no diode, for a ratio near 600 against the limit of 200
def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(sys.argv[2])
    box(top, layout, ACTIV, 0.0, 0.0, 0.5, 1.0)
    box(top, layout, GATPOLY, 0.185, -0.2, 0.315, 1.9)
    box(top, layout, GATPOLY, 0.1, 1.6, 0.4, 1.9)
    box(top, layout, CONT, 0.17, 1.67, 0.33, 1.83)
    box(top, layout, METAL1, 0.12, 1.62, 0.38, 151.9)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
