#!/usr/bin/env python3
# Writes a GDS whose SRAM cell holds a shape, the bad input of the view check.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("falsterbo_lea")
macro = layout.create_cell("fakeram_256x64")
macro.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 1000, 1000))
top.insert(db.CellInstArray(macro.cell_index(), db.Trans()))
layout.write(sys.argv[1])
