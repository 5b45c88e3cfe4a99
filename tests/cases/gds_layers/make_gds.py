#!/usr/bin/env python3
"""Write the small GDS files of tests/test_gds_layers.py into a folder.

Run with the Python that has the klayout module ($PYTHON_EXE):

    make_gds.py OUT_DIR

base.gds: a top cell TOP with two placements of a cell CELL (a box on M1
19/0 and a via on V1 21/0) and boxes of its own on M2 20/0 and M3 30/0.
copy.gds: the same shapes, written again from a second layout.
extra_m3.gds: base.gds with one more box on M3 (30/0), 0.5 um x 0.2 um,
clear of the other M3 shapes.
two_tops.gds: base.gds with a second top cell.
Database unit 0.25 nm, as the kit's GDS.
"""

import os
import sys

import klayout.db as db

M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
M3 = (30, 0)


def box(layout, cell, layer, left, bottom, right, top):
    """A box in um on a (layer, datatype)."""
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    child = layout.create_cell("CELL")
    box(layout, child, M1, 0.0, 0.0, 1.0, 0.072)
    box(layout, child, V1, 0.4, 0.0, 0.472, 0.072)
    for x in (0.0, 2.0):
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(x, 0.0)))
    box(layout, top, M2, 0.0, 0.0, 3.0, 0.072)
    box(layout, top, M3, 0.0, 1.0, 0.072, 3.0)
    return layout, top


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    layout, top = base_layout()
    layout.write(os.path.join(out, "base.gds"))
    layout, top = base_layout()
    layout.write(os.path.join(out, "copy.gds"))
    layout, top = base_layout()
    box(layout, top, M3, 1.0, 2.0, 1.5, 2.2)
    layout.write(os.path.join(out, "extra_m3.gds"))
    layout, top = base_layout()
    second = layout.create_cell("OTHER")
    box(layout, second, M1, 0.0, 0.0, 0.1, 0.1)
    layout.write(os.path.join(out, "two_tops.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
