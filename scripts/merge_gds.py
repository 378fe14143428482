# GDS of a routed level: its DEF streamed with the kit's layer map and the layouts of its cells merged in
import os
import sys

import klayout.db as db

design = os.environ["GDS_DESIGN"]
lef_files = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
cell_files = [os.path.abspath(name) for name in os.environ["GDS_CELLS"].split()]
kit_cells = set()

# DEF with absolute LEF paths, so that no via depends on the folder the DEF was read from
technology = db.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.abspath(os.environ["GDS_MAP"])
layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF holds no cell {design}")

# The DEF's fill comes in a cell of its own, which goes flat into the top cell, where the sign-off
# takes fill shapes.
fill = layout.cell(f"{design}_DEF_FILL")
if fill is not None:
    for instance in [instance for instance in top.each_inst() if instance.cell_index == fill.cell_index()]:
        instance.flatten()
    fill.delete()

# Cells from the LEF views are cleared and filled from the GDS files; the DEF's vias stay.
placeholders = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placeholders.add(cell.name)

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_files:
    source = db.Layout()
    source.read(name)
    kit_cells.update(cell.name for cell in source.each_cell())
    layout.read(name, merge)

missing = sorted(name for name in placeholders if name not in kit_cells)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# Only the design's own tree is written. Its vias are renamed after the design, so that a level above,
# whose own vias may share their names, keeps both.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
for cell in result.each_cell():
    if cell.cell_index() != result_top.cell_index() and cell.name not in kit_cells:
        cell.name = f"{design}_{cell.name}"
result.write(os.environ["GDS_OUT"])

print(f"wrote {os.environ['GDS_OUT']}: {sum(1 for _ in result.each_cell())} cells")
