#!/usr/bin/env python3
"""Picture of a level's GDS, every cell drawn to its bottom, with the kit's layer colours.

Usage: gds_picture.py GDS TOPCELL PNG [WIDTH]
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, top, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 800
    layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    for path in (gds, layer_properties):
        if not os.path.isfile(path):
            sys.exit(f"FAIL picture: cannot read {path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("no-stipple", "true")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"FAIL picture: no cell {top} in {gds}")
    view.select_cell(cell.cell_index(), index)
    view.load_layer_props(layer_properties)

    # Metal fill, the wells and the implants hide the placement at this scale
    hidden = {"NWell", "PWell", "nSD", "pSD", "Activ", "GatPoly", "Cont", "ThickGateOx", "Substrate", "EXTBlock",
              "Metal1", "Metal2", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name, _, purpose = (properties.name or "").partition(".")
        if name in hidden or purpose.startswith("filler"):
            properties.visible = False
        layer.next()

    view.max_hier()
    view.zoom_fit()
    box = cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image_with_options(png, width, height, 0, 3, 0, box, False)
    print(f"picture of {top} written to {png}, {width} x {height}")


if __name__ == "__main__":
    main()
