#!/usr/bin/env python3
"""Pin order of each level, from its routed DEF"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path


class PinOrderError(Exception):
    pass


# Interface groups of each level, in the order of the interface document
def top_groups():
    groups = [("Clocks", r"clk_core|pclk"), ("Resets", r"rst_n|presetn")]
    for lane in range(4):
        for port, name in (("bp", "backplane"), ("cab", "cable")):
            pattern = rf"{port}{lane}_clk|{port}{lane}_(rx|tx)_(data\[\d+\]|flag\[[0-2]\])"
            groups.append((f"``{port}{lane}`` {name} PHY", pattern))
    groups.append(("APB", r"(paddr|pwdata|pstrb|pprot|prdata)\[\d+\]|psel|penable|pwrite|pready|pslverr"))
    groups.append(("Scan", r"scan_mode|scan_en|scan_(in|out)\[\d+\]"))
    return groups


def partition_groups():
    crossbar = (r"src_valid|src_data\[\d+\]|src_flag\[[0-2]\]|req_valid|req_dest\[[0-2]\]|ready|dst_valid"
                r"|dst_data\[\d+\]|dst_flag\[[0-2]\]|dst_credit|dst_abort|cfg_stop_mark\[\d+\]|cfg_go_mark\[\d+\]"
                r"|cfg_timeout\[\d+\]|event\[[0-5]\]")
    return [
        ("Clocks", r"clk_core|clk_bp|clk_cab"),
        ("Reset", r"rst_n"),
        ("Backplane PHY", r"bp_(rx|tx)_(data\[\d+\]|flag\[[0-2]\])"),
        ("Cable PHY", r"cab_(rx|tx)_(data\[\d+\]|flag\[[0-2]\])"),
        ("Backplane crossbar", rf"bp_({crossbar})"),
        ("Cable crossbar", rf"cab_({crossbar})"),
        ("Scan", r"scan_mode|scan_en|scan_(in|out)\[\d+\]"),
    ]


LEVELS = {"kuskokwim_xbar": top_groups, "port_pair": partition_groups}
SIDES = ("north", "south", "east", "west")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
TOKEN = re.compile(r"[();]|[^\s();]+")


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.net = None
        self.direction = ""
        self.use = "SIGNAL"
        self.ports = []
        self.closed = False

    def port(self):
        if not self.ports:
            self.ports.append({"shapes": [], "place": None})
        return self.ports[-1]


class Tokens:
    """Tokens of a PINS section with the line of each, read in order"""

    def __init__(self, lines, first_line, where):
        self.lines = lines
        self.first_line = first_line
        self.where = where
        self.items = [(token, first_line + offset) for offset, line in enumerate(lines)
                      for token in TOKEN.findall(line)]
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def peek(self):
        return self.items[self.index][0] if not self.done() else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else self.first_line

    def unparsed(self, line=None):
        line = line or self.line()
        return PinOrderError(f"{self.where} line {line}: cannot parse {self.lines[line - self.first_line].strip()!r}")

    def take(self):
        if self.done():
            raise self.unparsed()
        token = self.items[self.index][0]
        self.index += 1
        return token

    def point(self):
        line = self.line()
        if self.take() != "(":
            raise self.unparsed(line)
        try:
            x, y = int(self.take()), int(self.take())
        except ValueError:
            raise self.unparsed(line) from None
        if self.take() != ")":
            raise self.unparsed(line)
        return x, y


def parse_pins(lines, first_line, where):
    """Pins of a PINS section, given the lines between its PINS and END PINS lines"""
    tokens = Tokens(lines, first_line, where)
    pins = []
    pin = None

    def close(line):
        if pin is None or pin.closed:
            return
        if not pin.ports or any(port["place"] is None for port in pin.ports):
            raise PinOrderError(f"{where} line {pin.line}: pin {pin.name} has no placement")
        raise PinOrderError(f"{where} line {line}: the statement of pin {pin.name} does not end with ';'")

    while not tokens.done():
        line = tokens.line()
        token = tokens.take()
        if token == "-":
            close(line)
            pin = Pin(tokens.take(), line)
            pins.append(pin)
        elif pin is None or pin.closed:
            raise tokens.unparsed(line)
        elif token == ";":
            if not pin.ports or any(port["place"] is None for port in pin.ports):
                raise PinOrderError(f"{where} line {pin.line}: pin {pin.name} has no placement")
            pin.closed = True
        elif token != "+":
            raise tokens.unparsed(line)
        else:
            keyword = tokens.take()
            if keyword == "NET":
                pin.net = tokens.take()
            elif keyword == "SPECIAL":
                pass
            elif keyword == "DIRECTION":
                pin.direction = tokens.take()
            elif keyword == "USE":
                pin.use = tokens.take()
            elif keyword == "PORT":
                pin.ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                layer = tokens.take()
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    tokens.take()
                    tokens.take()
                pin.port()["shapes"].append((layer, tokens.point(), tokens.point()))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin = tokens.point()
                orientation = tokens.take()
                if orientation not in ORIENTATIONS:
                    raise tokens.unparsed(line)
                pin.port()["place"] = (keyword, origin, orientation)
            else:
                raise tokens.unparsed(line)
    close(first_line + len(lines))
    return pins


def read_def(path):
    """Design name, units, die area, pins and the use of each special net"""
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise PinOrderError(f"cannot read {path}: {error.strerror}") from None
    digest = hashlib.md5(data).hexdigest()
    lines = data.decode("ascii", errors="replace").splitlines()

    design = units = die = None
    pins_at = pins_end = None
    declared = None
    special_use = {}
    net = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise PinOrderError(f"{path} line {number}: cannot parse {line.strip()!r}")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) == 4:
                    die = tuple(numbers)
                elif len(numbers) == 8 and len({numbers[0], numbers[2], numbers[4], numbers[6]}) == 2:
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                else:
                    raise PinOrderError(f"{path} line {number}: the die area is not a rectangle")
            elif words[0] == "PINS":
                section = "PINS"
                pins_at = number
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            elif words[0] == "SPECIALNETS":
                section = "SPECIALNETS"
        elif section == "PINS" and words[:2] == ["END", "PINS"]:
            pins_end = number
            section = None
        elif section == "SPECIALNETS":
            if words[:2] == ["END", "SPECIALNETS"]:
                section = None
            elif words[0] == "-" and len(words) > 1:
                net = words[1]
                special_use[net] = None
            if net and "USE" in words:
                position = words.index("USE")
                if position > 0 and words[position - 1] == "+" and position + 1 < len(words):
                    special_use[net] = words[position + 1]

    for value, what in ((design, "DESIGN"), (units, "UNITS"), (die, "DIEAREA"), (pins_at, "PINS section")):
        if value is None:
            raise PinOrderError(f"{path}: no {what}")
    if pins_end is None:
        raise PinOrderError(f"{path}: the PINS section has no END PINS")
    pins = parse_pins(lines[pins_at:pins_end - 1], pins_at + 1, path)
    if declared is not None and declared != len(pins):
        raise PinOrderError(f"{path} line {pins_at}: PINS declares {declared} pins, the section holds {len(pins)}")
    return {"path": str(path), "md5": digest, "design": design, "units": units, "die": die, "pins": pins,
            "special_use": special_use}


def shape_box(shape, place):
    _, (x1, y1), (x2, y2) = shape
    _, (x, y), orientation = place
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def port_box(port):
    boxes = [shape_box(shape, port["place"]) for shape in port["shapes"]]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def side_of(box, die):
    distance = {"north": die[3] - box[3], "south": box[1] - die[1], "east": die[2] - box[2], "west": box[0] - die[0]}
    side = min(SIDES, key=lambda name: distance[name])
    return side if distance[side] <= 0 else None


def signal_pins(level):
    """Each placed signal pin port with its side, centre and width along its edge"""
    path, die, units = level["path"], level["die"], level["units"]
    entries = []
    for pin in level["pins"]:
        if pin.use in ("POWER", "GROUND"):
            continue
        for index, port in enumerate(pin.ports):
            if not port["shapes"]:
                raise PinOrderError(f"{path} line {pin.line}: pin {pin.name} has a port without a shape")
            box = port_box(port)
            side = side_of(box, die)
            if side is None:
                raise PinOrderError(f"{path} line {pin.line}: pin {pin.name} lies off the die edge")
            name = pin.name if len(pin.ports) == 1 else f"{pin.name} (port {index + 1})"
            along = (box[2] - box[0]) if side in ("north", "south") else (box[3] - box[1])
            layers = sorted({shape[0] for shape in port["shapes"]})
            entries.append({"name": name, "pin": pin.name, "direction": pin.direction.lower(), "side": side,
                            "layer": ", ".join(layers), "x": (box[0] + box[2]) / 2 / units,
                            "y": (box[1] + box[3]) / 2 / units, "width": along / units})

    for side in SIDES:
        key = (lambda entry: (entry["x"], entry["y"])) if side in ("north", "south") else \
              (lambda entry: (entry["y"], entry["x"]))
        for order, entry in enumerate(sorted((entry for entry in entries if entry["side"] == side), key=key), 1):
            entry["order"] = order
    return entries


def grouped(level, entries):
    groups = [(title, re.compile(rf"(?:{pattern})")) for title, pattern in LEVELS[level["design"]]()]
    members = defaultdict(list)
    for entry in entries:
        for title, pattern in groups:
            if pattern.fullmatch(entry["pin"]):
                members[title].append(entry)
                break
        else:
            raise PinOrderError(f"{level['path']}: pin {entry['pin']} fits no interface group of {level['design']}")
    return [(title, sorted(members[title], key=lambda entry: (SIDES.index(entry["side"]), entry["order"])))
            for title, _ in groups if members[title]]


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return [tuple(interval) for interval in result]


def supply_straps(level):
    """Supply pin shapes joined into straps: net, layer, direction, position, width and extent"""
    path = level["path"]
    boxes = defaultdict(set)
    for pin in level["pins"]:
        if pin.use not in ("POWER", "GROUND"):
            continue
        use = level["special_use"].get(pin.net, "missing")
        if use == "missing":
            raise PinOrderError(f"{path}: supply pin {pin.name} is on net {pin.net}, which SPECIALNETS does not list")
        if use not in (None, pin.use):
            raise PinOrderError(f"{path}: supply pin {pin.name} is {pin.use} and its net {pin.net} is {use}")
        for port in pin.ports:
            for shape in port["shapes"]:
                boxes[(pin.net, shape[0])].add(shape_box(shape, port["place"]))

    # Strap ends and the pin's anchor are small shapes inside a strap, so only the outermost shapes count.
    shapes = defaultdict(list)
    for (net, layer), group in boxes.items():
        for box in group:
            x1, y1, x2, y2 = box
            if any(other != box and other[0] <= x1 and other[1] <= y1 and other[2] >= x2 and other[3] >= y2
                   for other in group):
                continue
            if y2 - y1 >= x2 - x1:
                shapes[(net, layer, "vertical", x1 + x2, x2 - x1)].append((y1, y2))
            else:
                shapes[(net, layer, "horizontal", y1 + y2, y2 - y1)].append((x1, x2))
    if not shapes:
        raise PinOrderError(f"{path}: no supply pin with USE POWER or GROUND")

    # Straps of one net, layer, width and extent that repeat at one pitch share a row.
    families = defaultdict(list)
    for (net, layer, direction, doubled, width), intervals in shapes.items():
        families[(net, layer, direction, width, tuple(merged(intervals)))].append(doubled)
    rows = []
    for (net, layer, direction, width, extent), positions in families.items():
        positions.sort()
        start = 0
        while start < len(positions):
            end = start + 1
            if end < len(positions):
                step = positions[end] - positions[start]
                while end + 1 < len(positions) and positions[end + 1] - positions[end] == step:
                    end += 1
                if end - start >= 2:
                    rows.append((net, layer, direction, positions[start], positions[end], step, end - start + 1,
                                 width, extent))
                    start = end + 1
                    continue
            rows.append((net, layer, direction, positions[start], positions[start], 0, 1, width, extent))
            start += 1
    return sorted(rows, key=lambda row: (row[0], row[1], row[2], row[3]))


def microns(value, units):
    return f"{value / units:.3f}"


def plain(value, units):
    return f"{value / units:,.3f}".rstrip("0").rstrip(".")


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def level_section(level):
    units, die = level["units"], level["die"]
    entries = signal_pins(level)
    groups = grouped(level, entries)
    straps = supply_straps(level)
    design = level["design"]
    counts = {side: sum(1 for entry in entries if entry["side"] == side) for side in SIDES}

    lines = heading(f"``{design}``", "-")
    lines.append(f"The die is {plain(die[2] - die[0], units)} x {plain(die[3] - die[1], units)} um. It has "
                 f"{len(entries)} signal pins: " + ", ".join(f"{counts[side]} {side}" for side in SIDES) + ".")
    lines.append("")

    summary = []
    for title, members in groups:
        for side in SIDES:
            on_side = [entry for entry in members if entry["side"] == side]
            if not on_side:
                continue
            along = "x" if side in ("north", "south") else "y"
            low = min(entry[along] for entry in on_side)
            high = max(entry[along] for entry in on_side)
            if len(on_side) == 1:
                summary.append([title, side, 1, on_side[0]["order"], f"{along} {low:.3f}"])
            else:
                summary.append([title, side, len(on_side), f"{on_side[0]['order']} to {on_side[-1]['order']}",
                                f"{along} {low:.3f} to {high:.3f}"])
    lines += list_table(f"Interface groups of {design}", ["Group", "Side", "Pins", "Order", "Centres (um)"],
                        summary, [30, 10, 8, 14, 30])

    for title, members in groups:
        lines += heading(f"{title} of ``{design}``", "~")
        lines += list_table("",
                            ["Pin", "Dir", "Side", "Order", "Layer", "x (um)", "y (um)", "Width (um)"],
                            [[f"``{entry['name']}``", entry["direction"], entry["side"], entry["order"],
                              entry["layer"], f"{entry['x']:.3f}", f"{entry['y']:.3f}", f"{entry['width']:.3f}"]
                             for entry in members], [28, 8, 8, 8, 10, 12, 12, 12])

    lines += heading(f"Supply pins of ``{design}``", "~")
    rows = []
    for net, layer, direction, first, last, step, count, width, extent in straps:
        across = "x" if direction == "vertical" else "y"
        along = "y" if direction == "vertical" else "x"
        if count == 1:
            position = f"{across} {microns(first / 2, units)}"
        else:
            position = (f"{across} {microns(first / 2, units)} to {microns(last / 2, units)}, "
                        f"pitch {microns(step / 2, units)} ({count} straps)")
        spans = ", ".join(f"{microns(low, units)} to {microns(high, units)}" for low, high in extent)
        rows.append([net, layer, direction, position, microns(width, units), f"{along} {spans}"])
    lines += list_table("", ["Net", "Layer", "Direction", "Position (um)", "Width (um)",
                                                     "Extent (um)"], rows, [6, 10, 10, 36, 8, 30])
    return lines, len(entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEF of each level")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--target", default="pin-order", help="make target that writes the document")
    arguments = parser.parse_args()

    try:
        if not arguments.revision.strip():
            raise PinOrderError("no revision given")
        levels = [read_def(path) for path in arguments.defs]
        designs = [level["design"] for level in levels]
        for level in levels:
            if level["design"] not in LEVELS:
                raise PinOrderError(f"{level['path']}: design {level['design']} has no interface groups here")
        if len(set(designs)) != len(designs):
            raise PinOrderError("one design given twice: " + " ".join(designs))
        levels.sort(key=lambda level: list(LEVELS).index(level["design"]))

        sources = " and ".join(f"{level['path']} (md5 {level['md5']})" for level in levels)
        text = heading("Pin order", "=")
        text += [f"Generated by ``scripts/pin_order.py`` at revision {arguments.revision} from the routed DEFs "
                 f"{sources}. Do not edit: ``make {arguments.target}`` writes it again.", "",
                 "Each signal pin's side is the die edge that its shape touches. Its order counts along that "
                 "side from west to east on the north and south sides, and from south to north on the east and "
                 "west sides. Coordinates are the centre of the pin shape from the level's own die origin, and "
                 "the width is the shape's extent along its edge. Supply pins are the shapes of the pins with "
                 "USE POWER or GROUND, joined into straps. Straps of one net, width and extent that repeat at "
                 "one pitch share a row.", ""]
        counted = []
        for level in levels:
            lines, count = level_section(level)
            text += lines
            counted.append(f"{count} of {level['design']}")
    except PinOrderError as error:
        print(f"FAIL pin order: {error}")
        return 1

    try:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(text).rstrip() + "\n")
    except OSError as error:
        print(f"FAIL pin order: cannot write {arguments.out}: {error.strerror}")
        return 1
    print(f"PASS pin order: signal pins in their groups, {' and '.join(counted)}; wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
