#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_case.py : One gate input on a long Metal2 wire, as GDS
# ----------------------------------------------------------------------
"""antenna_case.py CELL_GDS OUT_GDS WIRE_LENGTH_UM CELL

CELL is sg13g2_inv_1, whose input gate area is 0.2418 um2, or
RM_IHPSG13_1P_64x64_c2_bm_bist, whose A_ADDR[0] pin leads to gates inside
the macro. The wire is 0.5 um wide, so it adds 0.5 um2 of Metal2 a um.
"""

import sys

import klayout.db as db

cells, out, length, name = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

layout = db.Layout()
layout.read(cells)
top = layout.create_cell("antenna_case")
top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(0, 0)))
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)

# Inverter: Via1 on pin A and the wire to the east
if name == "sg13g2_inv_1":
    top.shapes(via1).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
    top.shapes(metal2).insert(db.DBox(0.2175, 1.435, 0.2175 + length, 1.935))

# SRAM: the Metal2 pin A_ADDR[0] on the south edge, and the wire south
else:
    top.shapes(metal2).insert(db.DBox(388.44, -5.0, 388.7, 0.26))
    top.shapes(metal2).insert(db.DBox(388.32, -5.0 - length, 388.82, -5.0))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out)
