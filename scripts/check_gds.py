#!/usr/bin/env python3
"""Check that a level's GDS holds the layouts of its kit cells, SRAMs and partitions"""

import argparse
import sys
from collections import Counter

import klayout.db as db


def signature(layout, cell):
    shapes = Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] += count
    children = Counter()
    for instance in cell.each_inst():
        children[instance.cell.name] += instance.na * instance.nb if instance.is_regular_array() else 1
    return cell.bbox().to_s(), dict(shapes), dict(children)


def occurrences(layout, top):
    counts = Counter({top.name: 1})
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        if counts[cell.name] == 0:
            continue
        for instance in cell.each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell.name] += counts[cell.name] * copies
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--library", action="append", default=[], help="GDS whose cells the design must hold unchanged")
parser.add_argument("--count", action="append", default=[], help="NAME=N, placements of a cell in the whole design")
arguments = parser.parse_args()

failures = []
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    failures.append(f"{len(tops)} top cells ({' '.join(tops[:4])}{' ...' if len(tops) > 4 else ''}), not {arguments.top} alone")
top = layout.cell(arguments.top)
if top is None:
    print(f"FAIL gds {arguments.top}: no cell {arguments.top} in {arguments.gds}")
    sys.exit(1)
counts = occurrences(layout, top)
used = {name for name, count in counts.items() if count > 0}

# Cells of the kit and of the partitions, each equal to its own library's cell
from_library = {}
for path in arguments.library:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in used and cell.name not in from_library:
            from_library[cell.name] = path
            if signature(layout, layout.cell(cell.name)) != signature(library, cell):
                failures.append(f"{cell.name} differs from its layout in {path}")

# The level's own cells: the top and its vias
own = sorted(used - set(from_library))
for name in own:
    if layout.cell(name).is_empty():
        failures.append(f"{name} is empty, so no layout was merged for it")

expected = {name: int(number) for name, _, number in (item.partition("=") for item in arguments.count)}
for name, number in expected.items():
    if counts[name] != number:
        failures.append(f"{name} is placed {counts[name]} times, not {number}")

placed = ", ".join(f"{name} x{counts[name]}" for name in expected)
print(f"{arguments.gds}: {len(used)} cells in the tree of {arguments.top}, {len(from_library)} of them from "
      f"{len(arguments.library)} libraries, {len(own)} of its own; {placed}")
for name in sorted(set(expected) & set(from_library)):
    bbox, shapes, children = signature(layout, layout.cell(name))
    print(f"  {name} from {from_library[name]}: {sum(shapes.values())} shapes, {sum(children.values())} instances")
if failures:
    for failure in failures[:20]:
        print(f"  {failure}")
    print(f"FAIL gds {arguments.top}: {len(failures)} findings")
    sys.exit(1)
print(f"PASS gds {arguments.top}")
