#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_case.py : One inverter input on a Metal2 wire, as GDS
# ----------------------------------------------------------------------
"""antenna_case.py STDCELL_GDS OUT_GDS WIRE_LENGTH_UM

The inverter's input gate area is 0.2418 um2, so a wire 0.5 um wide
gives a Metal2 ratio of about 2.07 per um of length (200 at 97 um).
"""

import sys

import klayout.db as db

cells, out, length = sys.argv[1], sys.argv[2], float(sys.argv[3])

layout = db.Layout()
layout.read(cells)
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

# Via1 on pin A, and the wire on Metal2
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
top.shapes(via1).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(db.DBox(0.2175, 1.435, 0.2175 + length, 1.935))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out)
