#!/usr/bin/env python3
"""Writes a small GDS whose inverter input carries 1 mm of Metal2, far over any antenna ratio.

Usage: antenna_gds.py OUT.gds   (top cell antenna_case; the inverter is read from the kit at run time)
"""

import os
import sys

import klayout.db as db

kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(kit_gds)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

# Via1 on the A pin at (0.48, 1.68), then Metal2 straight up for 1 mm
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(metal1).insert(db.DBox(0.36, 1.56, 0.60, 1.80))
top.shapes(via1).insert(db.DBox(0.385, 1.585, 0.575, 1.775))
top.shapes(metal2).insert(db.DBox(0.33, 1.53, 0.63, 1001.8))

# Keep only the case and the cells that it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(sys.argv[1])
print(f"antenna case written to {sys.argv[1]}")
