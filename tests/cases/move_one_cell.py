#!/usr/bin/env python3
"""Copy of a GDS with one standard cell instance of the top cell moved by one placement site in x

Usage: move_one_cell.py --gds IN.gds --top TOP --out OUT.gds [--instance NAME] [--step 0.48]
"""

import argparse
import sys

import klayout.db as db

# Instance names as the DEF reader keeps them
NAME_ATTRIBUTE = 1

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--instance")
parser.add_argument("--step", type=float, default=0.48, help="x shift in um, one site of the kit's core rows")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.gds}")

# Named leaf instances; without a name given, the first by name that is no filler, decap or tap cell
candidates = {}
for instance in top.each_inst():
    name = instance.property(NAME_ATTRIBUTE)
    if name is not None and instance.cell.child_cells() == 0:
        candidates[str(name)] = instance
if arguments.instance:
    if arguments.instance not in candidates:
        sys.exit(f"no standard cell instance {arguments.instance} in {arguments.top}")
    name = arguments.instance
else:
    placed = sorted(name for name, instance in candidates.items()
                    if not any(word in instance.cell.name for word in ("fill", "decap", "tap")))
    if not placed:
        sys.exit(f"no standard cell instance in {arguments.top} but fillers")
    name = placed[0]

instance = candidates[name]
before = instance.dcplx_trans
instance.dcplx_trans = db.DCplxTrans(arguments.step, 0) * before
layout.write(arguments.out)
print(f"moved {name} {instance.cell.name} from {before.disp} to {instance.dcplx_trans.disp}")
