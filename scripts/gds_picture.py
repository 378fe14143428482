#!/usr/bin/env python3
"""Picture of a routed level from its GDS: placed cells, SRAM macros and signal routing, the supply grid faint.

Usage: gds_picture.py GDS TOPCELL PNG [WIDTH]
"""

import struct
import sys
import zlib

import numpy
import klayout.db as db

# Metal2 to Metal5 by their GDS layer numbers, and TopMetal1
SIGNAL_LAYERS = {
    10: (50, 100, 200),
    30: (20, 130, 130),
    50: (140, 60, 170),
    67: (200, 40, 60),
}
SUPPLY_ONLY_LAYER = 126
DRAWING = 0
SUPPLY_COLOUR = (120, 120, 120)
PARTITION_CELL_COLOUR = (140, 200, 110)
TOP_CELL_COLOUR = (250, 180, 60)
SRAM_COLOUR = (70, 70, 90)
OUTLINE_COLOUR = (40, 40, 40)
BACKGROUND = (255, 255, 255)

# Each layer is drawn by its coverage of a pixel, so that one wire shows as a faint line and a busy channel as a
# solid band. The gain scales the coverage before it becomes opacity, and the top's cells are sparse, so theirs is
# twice the partitions'.
SIGNAL_GAIN = 4.0
SIGNAL_OPACITY = 0.5
PARTITION_CELL_GAIN = 3.0
TOP_CELL_GAIN = 6.0
CELL_OPACITY = 0.9
SUPPLY_OPACITY = 0.12

# Signal wires are drawn at the minimum width (0.2 um), so anything wider on Metal2 to Metal5 is taken as part of the
# supply grid, and TopMetal1 carries only the grid
SUPPLY_MIN_WIDTH = 0.4

FILLER_PREFIXES = ("sg13g2_fill", "sg13g2_decap")


class Raster:
    """Coverage of axis-aligned boxes on a pixel grid, exact in area."""

    def __init__(self, width, height, box, scale):
        self.width = width
        self.height = height
        self.left = box.left
        self.top = box.top
        self.scale = scale

    def coverage(self, boxes):
        corners = numpy.zeros((self.height + 2, self.width + 2))
        if len(boxes):
            boxes = numpy.asarray(boxes, dtype=float)
            x0 = numpy.clip((boxes[:, 0] - self.left) * self.scale, 0, self.width)
            x1 = numpy.clip((boxes[:, 2] - self.left) * self.scale, 0, self.width)
            y0 = numpy.clip((self.top - boxes[:, 3]) * self.scale, 0, self.height)
            y1 = numpy.clip((self.top - boxes[:, 1]) * self.scale, 0, self.height)
            for xs, x_sign in ((x0, 1.0), (x1, -1.0)):
                for ys, y_sign in ((y0, 1.0), (y1, -1.0)):
                    self._splat(corners, xs, ys, x_sign * y_sign)
        area = numpy.cumsum(numpy.cumsum(corners, axis=0), axis=1)
        return numpy.clip(area[: self.height, : self.width], 0.0, 1.0)

    @staticmethod
    def _splat(corners, xs, ys, sign):
        # A corner at a fractional place is shared between the two pixels on each side, which after both running sums
        # gives every pixel the exact area that a box covers in it
        column = numpy.floor(xs).astype(int)
        row = numpy.floor(ys).astype(int)
        x_fraction = xs - column
        y_fraction = ys - row
        for column_step, x_weight in ((0, 1.0 - x_fraction), (1, x_fraction)):
            for row_step, y_weight in ((0, 1.0 - y_fraction), (1, y_fraction)):
                numpy.add.at(corners, (row + row_step, column + column_step), sign * x_weight * y_weight)


def transformed_boxes(boxes, trans):
    return [box.transformed(trans) for box in boxes]


def as_rows(boxes):
    return [(box.left, box.bottom, box.right, box.top) for box in boxes]


def routing(layout, cell):
    """Signal boxes by layer and supply boxes drawn in a cell itself, in microns."""
    signal = {number: [] for number in SIGNAL_LAYERS}
    supply = []
    for number in list(signal) + [SUPPLY_ONLY_LAYER]:
        index = layout.find_layer(number, DRAWING)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            box = shape.dbbox()
            if number == SUPPLY_ONLY_LAYER or min(box.width(), box.height()) > SUPPLY_MIN_WIDTH:
                supply.append(box)
            else:
                signal[number].append(box)
    return signal, supply


def is_macro(name):
    return name.startswith("RM_")


def is_logic_cell(name):
    return name.startswith("sg13g2_") and not name.startswith(FILLER_PREFIXES)


def shade(coverage, gain, ceiling):
    return ceiling * (1.0 - numpy.exp(-gain * coverage))


def blend(image, colour, opacity):
    opacity = opacity[:, :, None]
    image *= 1.0 - opacity
    image += opacity * numpy.asarray(colour, dtype=float)


# The PNG is written here rather than by KLayout so that it carries text chunks that name this script and its input
def write_png(path, image, comment):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    height, width, _ = pixels.shape

    # Each row is stored as its difference from the row above (PNG filter 2), which suits these large flat areas
    previous = numpy.vstack([numpy.zeros((1, width, 3), numpy.uint8), pixels[:-1]])
    rows = (pixels.astype(numpy.int16) - previous.astype(numpy.int16)) % 256
    raw = numpy.hstack([numpy.full((height, 1), 2, numpy.uint8), rows.astype(numpy.uint8).reshape(height, -1)])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"tEXt", b"Software\x00scripts/gds_picture.py"))
        stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        stream.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, top_name, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 800

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        sys.exit(f"FAIL picture: cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL picture: no cell {top_name} in {gds}")

    # Partitions are the top's children that hold standard cells of their own, and a partition's own GDS has none
    partitions = {}
    top_cells = []
    macros = []
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if is_logic_cell(child.name):
            top_cells.append(instance.dbbox())
        elif is_macro(child.name):
            macros.append(instance.dbbox())
        elif any(is_logic_cell(layout.cell(grand).name) for grand in child.each_child_cell()):
            partitions.setdefault(child.cell_index(), []).append(instance.dcplx_trans)

    partition_cells = []
    partition_outlines = []
    signal, supply = routing(layout, top)
    for cell_index, placements in partitions.items():
        partition = layout.cell(cell_index)
        cells = []
        partition_macros = []
        for instance in partition.each_inst():
            name = layout.cell(instance.cell_index).name
            if is_logic_cell(name):
                cells.append(instance.dbbox())
            elif is_macro(name):
                partition_macros.append(instance.dbbox())
        partition_signal, partition_supply = routing(layout, partition)
        for trans in placements:
            partition_outlines.append(partition.dbbox().transformed(trans))
            partition_cells.extend(transformed_boxes(cells, trans))
            macros.extend(transformed_boxes(partition_macros, trans))
            supply.extend(transformed_boxes(partition_supply, trans))
            for number, boxes in partition_signal.items():
                signal[number].extend(transformed_boxes(boxes, trans))

    if not partition_cells and not top_cells:
        sys.exit(f"FAIL picture: no placed cells under {top_name} in {gds}")

    box = top.dbbox()
    height = int(round(width * box.height() / box.width()))
    raster = Raster(width, height, box, width / box.width())
    image = numpy.empty((height, width, 3))
    image[:] = BACKGROUND

    # Cells, then the grid, the routing and the macros on top
    partition_coverage = raster.coverage(as_rows(partition_cells))
    blend(image, PARTITION_CELL_COLOUR, shade(partition_coverage, PARTITION_CELL_GAIN, CELL_OPACITY))
    blend(image, TOP_CELL_COLOUR, shade(raster.coverage(as_rows(top_cells)), TOP_CELL_GAIN, CELL_OPACITY))
    blend(image, SUPPLY_COLOUR, numpy.minimum(SUPPLY_OPACITY, raster.coverage(as_rows(supply))))
    for number, colour in SIGNAL_LAYERS.items():
        blend(image, colour, shade(raster.coverage(as_rows(signal[number])), SIGNAL_GAIN, SIGNAL_OPACITY))
    blend(image, SRAM_COLOUR, raster.coverage(as_rows(macros)))

    # Partition and die outlines, one pixel wide
    outline = numpy.zeros((height, width))
    for frame in partition_outlines + [box]:
        left = int(round((frame.left - box.left) * raster.scale))
        right = min(width - 1, int(round((frame.right - box.left) * raster.scale)))
        upper = int(round((box.top - frame.top) * raster.scale))
        lower = min(height - 1, int(round((box.top - frame.bottom) * raster.scale)))
        outline[upper : lower + 1, [left, right]] = 1.0
        outline[[upper, lower], left : right + 1] = 1.0
    blend(image, OUTLINE_COLOUR, outline)

    write_png(png, image, f"Generated by scripts/gds_picture.py from {gds}, cell {top_name}")
    print(f"picture of {top_name} written to {png}, {width} x {height}, {len(partition_outlines)} partitions, "
          f"{len(macros)} SRAMs, {len(partition_cells) + len(top_cells)} logic cells")


if __name__ == "__main__":
    main()
