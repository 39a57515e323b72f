#!/usr/bin/env python3
# ============================================================================
# make_bad_gds.py  GDS with the withdrawn macro, by name and by outline
# ============================================================================
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
boundary = layout.layer(235, 0)
top = layout.create_cell("bad_top")
for index, name in enumerate(["fakeram_256x128", "spare_block"]):
    cell = layout.create_cell(name)
    cell.shapes(boundary).insert(kdb.DBox(0, 0, 16.72, 84.0))
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(20.0 * index, 0)))
layout.write(sys.argv[1])
