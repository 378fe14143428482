#!/usr/bin/env python3
"""Mask comparison of a metal-only ECO: every layer's XOR and every cell placement, revised against base

Usage: mask_report.py --base BASE.gds --revised REVISED.gds --top TOP --map LAYERS.lyp --out REPORT.txt [--threads N]
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

ROUTING_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}

# The DEF reader keeps component names as instance property 1, and the stream writer carries them over.
NAME_ATTRIBUTE = 1

# In the combined layout the revised layers sit at this layer number offset, beyond any stream layer number.
REVISED_OFFSET = 100000

# Lines listed per cell
LIST_LIMIT = 50


class ReportError(Exception):
    pass


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read the layer map {path}: {error}")

    names = {}
    for entry in root.iter():
        source = entry.findtext("source")
        name = (entry.findtext("name") or "").strip()
        if source is None or not name:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if match is None:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if key in names and names[key].split(".")[0] != name.split(".")[0]:
            raise ReportError(f"the layer map names {key[0]}/{key[1]} both {names[key]} and {name}")
        names.setdefault(key, name)
    if not names:
        raise ReportError(f"no layer with a name and a layer/datatype in {path}")
    return names


def layer_class(name):
    if name is None:
        return "unknown"
    return "metal" if name.split(".")[0] in ROUTING_LAYERS else "front end"


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReportError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise ReportError(f"no cell {top_name} in {path}")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise ReportError(f"layer {info} has no layer/datatype number")
        indexes[(info.layer, info.datatype)] = index
    return indexes


def called_names(layout, top):
    return {layout.cell(index).name for index in top.called_cells()} | {top.name}


def routing_cells(layout, indexes, classes):
    """Cells with shapes on metal and via layers alone, themselves and below: the vias of the routing"""
    fixed = [index for key, index in indexes.items() if classes[key] != "metal"]
    routing = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if cell.is_empty() or any(not cell.shapes(index).is_empty() for index in fixed):
            continue
        if all(child in routing for child in cell.each_child_cell()):
            routing.add(cell_index)
    return {layout.cell(index).name for index in routing}


def local_texts(cell, index):
    if index is None:
        return Counter()
    texts = (shape.text for shape in cell.shapes(index).each(db.Shapes.STexts))
    return Counter((text.string, text.x, text.y) for text in texts)


def instances(cell, cell_names):
    """Name, placement (cell, transformation, array) and the instance itself, for each instance of a cell"""
    result = []
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, instance.a, instance.b) if instance.is_regular_array() else None
        name = instance.property(NAME_ATTRIBUTE)
        key = (cell_names[instance.cell_index], instance.cplx_trans, array)
        result.append((None if name is None else str(name), key, instance))
    return result


def describe(key, dbu):
    _, trans, array = key
    text = f"{db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), trans.disp.x * dbu, trans.disp.y * dbu)}"
    if array is not None:
        text += f" array {array[0]}x{array[1]}"
    return text


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def change(name, key, polygons, texts):
    counts = [counted(polygons, "polygon")] if polygons else []
    if texts:
        counts.append(counted(texts, "text"))
    return f"{name} {key[0]}/{key[1]} {' + '.join(counts)}"


def listed(lines):
    shown = lines[:LIST_LIMIT]
    if len(lines) > LIST_LIMIT:
        shown.append(f"... and {len(lines) - LIST_LIMIT} more")
    return shown


class Combination:
    """Base and revised in one layout, so that the deep XOR sees one hierarchy and cells equal in both cancel.

    A cell of both files holds the base's shapes on the base layers and the revised's on the revised layers. A
    placement of one file alone points to a copy of its cell tree from that file, on that file's layers only.
    """

    def __init__(self, base, revised):
        self.base = base
        self.revised = revised
        self.layout = base.dup()
        self.base_names = {cell.cell_index(): cell.name for cell in base.each_cell()}
        self.revised_names = {cell.cell_index(): cell.name for cell in revised.each_cell()}
        self.copies = {}
        self.placed = {}

        # From here on the revised layout's layers carry the offset
        for index in revised.layer_indexes():
            info = revised.get_info(index)
            revised.set_info(index, db.LayerInfo(info.layer + REVISED_OFFSET, info.datatype))

    def copy(self, side, name):
        if (side, name) not in self.copies:
            source = self.base if side == "base" else self.revised
            cell = self.layout.create_cell(f"{name}${side}")
            cell.copy_tree(source.cell(name))
            self.copies[(side, name)] = cell.cell_index()
        return self.copies[(side, name)]

    def placements(self, cell_index):
        """Flat placements of a cell under the top"""
        if cell_index not in self.placed:
            self.placed[cell_index] = sum(self.placements(parent.parent_cell_index()) * parent.inst().size()
                                          for parent in self.layout.cell(cell_index).each_parent_inst())
        return self.placed[cell_index]

    def text_differences(self, cells, base_index, revised_index):
        """Texts differing by string or position, cell by cell, each difference counted once a placement.

        A text that moves from a cell into its parent at the same spot counts, though flat it makes no difference.
        """
        total = 0
        for cell_index in cells:
            cell = self.layout.cell(cell_index)
            base_texts = local_texts(cell, base_index)
            revised_texts = local_texts(cell, revised_index)
            differing = sum(((base_texts - revised_texts) + (revised_texts - base_texts)).values())
            if differing:
                total += differing * self.placements(cell_index)
        return total

    def add_cell(self, name):
        """Merges one cell of both files; returns both instance lists and the placements of one file alone"""
        cell = self.layout.cell(name)
        revised_cell = self.revised.cell(name)
        cell.copy_shapes(revised_cell)

        base_instances = instances(cell, self.base_names)
        revised_instances = instances(revised_cell, self.revised_names)
        unmatched = Counter(key for _, key, _ in revised_instances)
        base_alone = []
        for entry in base_instances:
            if unmatched[entry[1]]:
                unmatched[entry[1]] -= 1
            else:
                base_alone.append(entry)
        revised_alone = []
        for entry in revised_instances:
            if unmatched[entry[1]]:
                unmatched[entry[1]] -= 1
                revised_alone.append(entry)

        for _, key, instance in base_alone:
            instance.cell_index = self.copy("base", key[0])
        for _, key, instance in revised_alone:
            array = instance.cell_inst
            array.cell_index = self.copy("revised", key[0])
            cell.insert(array)
        return base_instances, revised_instances, base_alone, revised_alone


def placement_differences(name, lists, routing, dbu):
    """Lines that fail for one cell, and the count of via placements of one file alone"""
    base_instances, revised_instances, base_alone, revised_alone = lists
    base_routing, revised_routing = routing
    failures = []

    # Named placements, by name
    before = defaultdict(list)
    after = defaultdict(list)
    for instance, key, _ in base_instances:
        if instance is not None:
            before[instance].append(key)
    for instance, key, _ in revised_instances:
        if instance is not None:
            after[instance].append(key)
    for instance in sorted(set(before) | set(after)):
        old = before.get(instance, [])
        new = after.get(instance, [])
        if old == new or Counter(old) == Counter(new):
            continue
        if not new:
            failures.append(f"removed {name}/{instance} ({old[0][0]}) at {describe(old[0], dbu)}")
        elif not old:
            failures.append(f"added {name}/{instance} ({new[0][0]}) at {describe(new[0], dbu)}")
        elif old[0][0] != new[0][0]:
            failures.append(f"changed {name}/{instance} from {old[0][0]} to {new[0][0]}")
        else:
            failures.append(f"moved {name}/{instance} ({old[0][0]}) from {describe(old[0], dbu)} "
                            f"to {describe(new[0], dbu)}")

    # Unnamed placements: vias may come and go, anything else may not
    via_changes = 0
    for label, entries, cells in (("removed", base_alone, base_routing), ("added", revised_alone, revised_routing)):
        for instance, key, _ in entries:
            if instance is not None:
                continue
            if key[0] in cells:
                via_changes += 1
            else:
                failures.append(f"{label} unnamed {name}/{key[0]} at {describe(key, dbu)}")
    return failures, via_changes


def compare(arguments, out):
    started = time.time()
    if os.path.realpath(arguments.base) == os.path.realpath(arguments.revised):
        raise ReportError(f"base and revised are the same file {arguments.base}")

    names = read_layer_names(arguments.map)
    base, base_top = read_layout(arguments.base, arguments.top)
    revised, revised_top = read_layout(arguments.revised, arguments.top)
    if base.dbu != revised.dbu:
        raise ReportError(f"database units differ: base {base.dbu} um, revised {revised.dbu} um")
    dbu = base.dbu

    out(f"Mask comparison of {arguments.top}")
    out(f"base       {arguments.base}")
    out(f"revised    {arguments.revised}")
    out(f"layer map  {arguments.map}")
    out(f"threads    {arguments.threads}")
    out("")

    failures = []
    for label, layout in (("base", base), ("revised", revised)):
        tops = sorted(cell.name for cell in layout.top_cells())
        if tops != [arguments.top]:
            failures.append(f"FAIL {label} has top cells {' '.join(tops[:5])}, not {arguments.top} alone")

    # Layers and their classes
    base_layers = layer_indexes(base)
    revised_layers = layer_indexes(revised)
    keys = sorted(set(base_layers) | set(revised_layers))
    if not keys:
        raise ReportError("neither file holds a layer")
    classes = {key: layer_class(names.get(key)) for key in keys}
    unknown = [f"{key[0]}/{key[1]}" for key in keys if classes[key] == "unknown"]
    if unknown:
        failures.append(f"FAIL {counted(len(unknown), 'layer')} not in the layer map, unclassified: "
                        f"{' '.join(unknown)}")
    read_seconds = time.time() - started

    # Placements in every cell of both files, merged into one layout on the way
    started = time.time()
    base_cells = called_names(base, base_top)
    revised_cells = called_names(revised, revised_top)
    routing = (routing_cells(base, base_layers, classes), routing_cells(revised, revised_layers, classes))
    combination = Combination(base, revised)
    placement_failures = []
    placement_count = 0
    via_lines = []
    for name in sorted(base_cells & revised_cells):
        lines, via_changes = placement_differences(name, combination.add_cell(name), routing, dbu)
        if via_changes:
            via_lines.append(f"  {name}: {via_changes} via placements of one file alone")
        if lines:
            placement_count += len(lines)
            placement_failures.append(f"FAIL {name}: {counted(len(lines), 'placement')} differing")
            placement_failures.extend("  " + line for line in listed(lines))
    placement_seconds = time.time() - started

    # XOR and texts of each layer over the whole hierarchy
    started = time.time()
    combined = combination.layout
    combined_top = combined.cell(arguments.top)
    combination.placed[combined_top.cell_index()] = 1
    combined_cells = [combined_top.cell_index()] + list(combined_top.called_cells())
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    front_end_drawn = False
    for key in keys:
        base_index = base_layers.get(key)
        revised_index = combined.find_layer(key[0] + REVISED_OFFSET, key[1])
        base_region = db.Region() if base_index is None else db.Region(
            db.RecursiveShapeIterator(combined, combined_top, base_index), store)
        revised_region = db.Region() if revised_index is None else db.Region(
            db.RecursiveShapeIterator(combined, combined_top, revised_index), store)
        if classes[key] == "front end" and not base_region.is_empty() and not revised_region.is_empty():
            front_end_drawn = True
        difference = (base_region ^ revised_region).merged()
        area = difference.area() * dbu * dbu
        texts = combination.text_differences(combined_cells, base_index, revised_index)
        rows.append((key, names.get(key, "(not in map)"), classes[key], difference.count(), area, texts))
    xor_seconds = time.time() - started

    if not front_end_drawn:
        failures.append("FAIL no front-end layer holds shapes in both files, so nothing below Metal1 was compared")

    out("Layers: XOR polygons and area, and texts differing by string or position")
    out(f"  {'class':<10} {'layer':<22} {'gds':>7} {'polygons':>9} {'area um2':>14} {'texts':>7}")
    for key, name, kind, polygons, area, texts in rows:
        out(f"  {kind:<10} {name:<22} {key[0]:>3}/{key[1]:<3} {polygons:>9} {area:>14.3f} {texts:>7}")
    out("")

    out("Cells")
    out(f"  base {len(base_cells)}, revised {len(revised_cells)}, shared {len(base_cells & revised_cells)}")
    for label, alone, cells in (("base", base_cells - revised_cells, routing[0]),
                                ("revised", revised_cells - base_cells, routing[1])):
        for name in sorted(alone):
            kind = "via" if name in cells else "cell"
            out(f"  {kind} {name} in the {label} alone")
            if kind == "cell":
                failures.append(f"FAIL cell {name} in the {label} alone")
    for line in via_lines:
        out(line)
    if not placement_failures:
        out("  cell placements equal in every shared cell, vias aside")
    out("")

    changed_metal = []
    front_end = []
    for key, name, kind, polygons, area, texts in rows:
        if not polygons and not texts:
            continue
        if kind == "metal":
            changed_metal.append(change(name, key, polygons, texts))
            continue
        if kind == "front end":
            front_end.append(change(name, key, polygons, texts))
        failures.append(f"FAIL {kind} layer {name} {key[0]}/{key[1]}: {counted(polygons, 'XOR polygon')}, "
                        f"{area:.3f} um2" + (f", {counted(texts, 'text')} differing" if texts else ""))
    failures.extend(placement_failures)

    out(f"run time: reading {read_seconds:.0f} s, placements {placement_seconds:.0f} s, XOR {xor_seconds:.0f} s")
    for line in failures:
        out(line)

    if failures:
        reasons = []
        if front_end:
            reasons.append(f"{counted(len(front_end), 'layer')} changed below Metal1 ({', '.join(front_end)})")
        if placement_count:
            first = next(line.strip() for line in placement_failures if line.startswith("  "))
            more = ", ..." if placement_count > 1 else ""
            reasons.append(f"{counted(placement_count, 'cell placement')} differing ({first}{more})")
        if unknown:
            reasons.append(f"{counted(len(unknown), 'layer')} unclassified")
        if not reasons:
            reasons.append(failures[0].removeprefix("FAIL "))
        out(f"FAIL mask report: {'; '.join(reasons)}")
        return 1

    out(f"PASS mask report: no change below Metal1, {len(changed_metal)} metal and via layers changed "
        f"({', '.join(changed_metal) if changed_metal else 'none'})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's KLayout layer properties file, for layer names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # An old report must not outlive a run that dies before writing its own
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    lines = []
    try:
        status = compare(arguments, lines.append)
    except ReportError as error:
        lines.append(f"FAIL mask report: {error}")
        status = 1
    except Exception as error:
        lines.append(f"FAIL mask report: crashed: {type(error).__name__}: {error}")
        status = 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        with open(arguments.out, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"FAIL mask report: cannot write {arguments.out}: {error}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
