#!/usr/bin/env python3
"""Copy of the top's GDS with the partition cell emptied, as a merge that found no partition layout leaves it"""

import sys

import klayout.db as db

source, target, partition = sys.argv[1], sys.argv[2], sys.argv[3]
layout = db.Layout()
layout.read(source)
cell = layout.cell(partition)
if cell is None or cell.is_empty():
    sys.exit(f"{source} holds no layout of {partition}")
cell.clear()
layout.write(target)
