#!/usr/bin/env python3
"""Drop-in comparison of a grade's top abstract with the base top's: outline, pins, pin shapes and pin order"""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

from pin_order import PinOrderError, port_box, read_def

SIDES = ("south", "east", "north", "west")
SHOWN = 10
TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')


class LefError(Exception):
    pass


class Tokens:
    """Tokens of a LEF file with the line of each, comments left out"""

    def __init__(self, path, text):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            self.items += [(token, number) for token in TOKEN.findall(line)]
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def line(self):
        if not self.items:
            return 0
        return self.items[min(self.index, len(self.items) - 1)][1]

    def error(self, text, line=None):
        return LefError(f"{self.path} line {line or self.line()}: {text}")

    def peek(self):
        return self.items[self.index][0] if not self.done() else None

    def take(self):
        if self.done():
            raise self.error("the file ends inside a statement")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def statement(self):
        """Tokens up to the next ';', which is consumed"""
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        line = self.line()
        words = [self.take(), self.take()] if name else [self.take()]
        if words != (["END", name] if name else ["END"]):
            raise self.error(f"expected END {name}".rstrip() + f", found {' '.join(words)}", line)


class Macro:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.properties = {}
        self.pins = {}
        self.obstruction_layers = []


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


# Pin statements that say nothing of place, kind or shape
PIN_IGNORED = re.compile(r"ANTENNA\w*|SHAPE|TAPERRULE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|PROPERTY")
MACRO_IGNORED = re.compile(r"SYMMETRY|SITE|EEQ|LEQ|PROPERTY|SOURCE|POWER|FIXEDMASK")
TOP_IGNORED = re.compile(r"VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE|MANUFACTURINGGRID|CLEARANCEMEASURE"
                         r"|USEMINSPACING")


def to_units(tokens, text, units, line):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise tokens.error(f"{text!r} is not a number", line) from None
    if value != value.to_integral_value():
        raise tokens.error(f"{text} um is off the {units} per um database grid", line)
    return int(value)


def read_geometry(tokens, units, owner):
    """Shapes of a PORT or OBS block up to its END: (layer, x1, y1, x2, y2) in database units"""
    shapes = []
    layers = []
    layer = None
    while True:
        line = tokens.line()
        if tokens.peek() in ("END", None):
            tokens.end(None)
            return shapes, layers
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in {owner}", line)
        keyword = words[0]
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
            layers.append(layer)
        elif keyword == "RECT":
            numbers = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            if layer is None or len(numbers) != 4:
                raise tokens.error(f"cannot read the RECT of {owner}", line)
            x1, y1, x2, y2 = (to_units(tokens, number, units, line) for number in numbers)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "POLYGON":
            numbers = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            if layer is None or len(numbers) < 6 or len(numbers) % 2:
                raise tokens.error(f"cannot read the POLYGON of {owner}", line)
            points = [to_units(tokens, number, units, line) for number in numbers]
            xs, ys = points[0::2], points[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys), "polygon " + " ".join(numbers)))
        elif keyword in ("WIDTH", "CLASS"):
            continue
        else:
            raise tokens.error(f"cannot parse {' '.join(words)!r} in {owner}", line)


def read_pin(tokens, name, line, units):
    pin = Pin(name, line)
    while True:
        line = tokens.line()
        token = tokens.peek()
        if token == "END":
            tokens.end(name)
            return pin
        if token == "PORT":
            tokens.take()
            shapes, _ = read_geometry(tokens, units, f"pin {name}")
            pin.shapes += shapes
            continue
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in pin {name}", line)
        if words[0] == "DIRECTION" and len(words) >= 2:
            pin.direction = " ".join(words[1:])
        elif words[0] == "USE" and len(words) == 2:
            pin.use = words[1]
        elif not PIN_IGNORED.fullmatch(words[0]):
            raise tokens.error(f"cannot parse {' '.join(words)!r} in pin {name}", line)


def read_macro(tokens, name, line, units):
    macro = Macro(name, line)
    while True:
        line = tokens.line()
        token = tokens.peek()
        if token == "END":
            tokens.end(name)
            return macro
        if token == "PIN":
            tokens.take()
            pin_name = tokens.take()
            if pin_name in macro.pins:
                raise tokens.error(f"pin {pin_name} is given twice", line)
            macro.pins[pin_name] = read_pin(tokens, pin_name, line, units)
            continue
        if token == "OBS":
            tokens.take()
            _, macro.obstruction_layers = read_geometry(tokens, units, "OBS")
            continue
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in macro {name}", line)
        keyword = words[0]
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro.properties["SIZE"] = tuple(to_units(tokens, word, units, line) for word in words[1::2])
        elif keyword == "ORIGIN" and len(words) == 3:
            macro.properties["ORIGIN"] = tuple(to_units(tokens, word, units, line) for word in words[1:])
        elif keyword in ("CLASS", "FOREIGN"):
            macro.properties[keyword] = " ".join(words[1:])
        elif not MACRO_IGNORED.fullmatch(keyword):
            raise tokens.error(f"cannot parse {' '.join(words)!r} in macro {name}", line)


def read_lef(path):
    """Database units and the one macro of an abstract"""
    try:
        text = Path(path).read_text(encoding="ascii", errors="strict")
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None
    tokens = Tokens(path, text)
    units = None
    macros = []
    while not tokens.done():
        line = tokens.line()
        token = tokens.take()
        if token == "UNITS":
            while tokens.peek() not in ("END", None):
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and words[2].isdigit():
                    units = int(words[2])
                elif not words:
                    raise tokens.error("empty statement in UNITS")
            tokens.end("UNITS")
        elif token == "MACRO":
            if units is None:
                raise tokens.error("a MACRO before the database units", line)
            name = tokens.take()
            macros.append(read_macro(tokens, name, line, units))
        elif token == "END":
            if tokens.take() != "LIBRARY" or not tokens.done():
                raise tokens.error("END other than END LIBRARY at the end of the file", line)
        elif TOP_IGNORED.fullmatch(token):
            tokens.index -= 1
            tokens.statement()
        else:
            raise tokens.error(f"cannot parse the statement beginning {token!r}", line)
    if units is None:
        raise LefError(f"{path}: no DATABASE MICRONS")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, an abstract holds one")
    macro = macros[0]
    if "SIZE" not in macro.properties:
        raise LefError(f"{path} line {macro.line}: macro {macro.name} has no SIZE")
    if not macro.pins:
        raise LefError(f"{path} line {macro.line}: macro {macro.name} has no pins")
    for pin in macro.pins.values():
        if not pin.shapes:
            raise LefError(f"{path} line {pin.line}: pin {pin.name} has no port shape")
        if pin.direction is None:
            raise LefError(f"{path} line {pin.line}: pin {pin.name} has no DIRECTION")
    return {"path": str(path), "units": units, "macro": macro}


def microns(value, units):
    return f"{Decimal(value) / units:f}"


def signed(value, units):
    return ("+" if value > 0 else "") + microns(value, units)


def is_signal(pin):
    return pin.use not in ("POWER", "GROUND")


def edge_of(shape, outline):
    """The outline edge that a pin shape touches, by the shape's nearest side"""
    left, bottom, right, top = outline
    layer, x1, y1, x2, y2 = shape[:5]
    distance = {"south": y1 - bottom, "east": right - x2, "north": top - y2, "west": x1 - left}
    side = min(SIDES, key=lambda name: distance[name])
    return side if distance[side] <= 0 else None


def outline_of(lef):
    macro = lef["macro"]
    x, y = macro.properties.get("ORIGIN", (0, 0))
    width, height = macro.properties["SIZE"]
    return (-x, -y, width - x, height - y)


def pin_order(lef):
    """Signal pins of each edge, west to east along north and south and south to north along east and west"""
    outline = outline_of(lef)
    places = {side: [] for side in SIDES}
    inside = []
    for pin in lef["macro"].pins.values():
        if not is_signal(pin):
            continue
        touching = [(shape, edge_of(shape, outline)) for shape in pin.shapes]
        touching = [(shape, side) for shape, side in touching if side]
        if not touching:
            inside.append(pin.name)
            continue
        shape, side = touching[0]
        centre_x, centre_y = shape[1] + shape[3], shape[2] + shape[4]
        along = (centre_x, centre_y) if side in ("south", "north") else (centre_y, centre_x)
        places[side].append((along, pin.name))
    order = {side: [name for _, name in sorted(places[side])] for side in SIDES}
    return order, sorted(inside)


class Report:
    def __init__(self, units):
        self.units = units
        self.failed = []
        self.lines = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def group(self, name, differences, summary):
        if differences:
            self.failed.append(name)
            self.say(f"FAIL {name}: {len(differences)} difference(s)")
            for text in differences[:SHOWN]:
                self.say(f"  {text}")
            if len(differences) > SHOWN:
                self.say(f"  ... and {len(differences) - SHOWN} more")
        else:
            self.say(f"PASS {name}: {summary}")


def compare_macro(report, base, grade):
    units = report.units
    first, second = base["macro"], grade["macro"]
    differences = []
    if base["units"] != grade["units"]:
        differences.append(f"database units {base['units']} per um in the base, {grade['units']} in the grade")
    if first.name != second.name:
        differences.append(f"MACRO {first.name} in the base, {second.name} in the grade")
    for keyword in ("CLASS", "FOREIGN"):
        if first.properties.get(keyword) != second.properties.get(keyword):
            differences.append(f"{keyword} {first.properties.get(keyword)} in the base, "
                               f"{second.properties.get(keyword)} in the grade")
    report.group("macro", differences, f"{first.name}, CLASS {first.properties.get('CLASS')}, "
                 f"{base['units']} units per um")

    differences = []
    for keyword, labels in (("SIZE", ("width", "height")), ("ORIGIN", ("x", "y"))):
        before = first.properties.get(keyword, (0, 0))
        after = second.properties.get(keyword, (0, 0))
        for label, old, new in zip(labels, before, after):
            if old != new:
                differences.append(f"{keyword} {label} {microns(old, units)} um in the base, {microns(new, units)} um "
                                   f"in the grade ({signed(new - old, units)} um)")
    width, height = first.properties["SIZE"]
    origin = first.properties.get("ORIGIN", (0, 0))
    report.group("outline", differences, f"SIZE {microns(width, units)} BY {microns(height, units)} um, "
                 f"ORIGIN {microns(origin[0], units)} {microns(origin[1], units)}")


def compare_pins(report, base, grade):
    first, second = base["macro"].pins, grade["macro"].pins
    differences = [f"{name}: only in the base" for name in sorted(set(first) - set(second))]
    differences += [f"{name}: only in the grade" for name in sorted(set(second) - set(first))]
    for name in sorted(set(first) & set(second)):
        for label, old, new in (("DIRECTION", first[name].direction, second[name].direction),
                                ("USE", first[name].use, second[name].use)):
            if old != new:
                differences.append(f"{name}: {label} {old} in the base, {new} in the grade")
    signals = sum(1 for pin in first.values() if is_signal(pin))
    report.group("pins", differences, f"{len(first)} pins ({signals} signal, {len(first) - signals} supply) "
                 "with equal DIRECTION and USE")


def shape_text(shape, units):
    text = f"{shape[0]} ({microns(shape[1], units)} {microns(shape[2], units)}) " \
           f"({microns(shape[3], units)} {microns(shape[4], units)})"
    return text + (f" {shape[5]}" if len(shape) > 5 else "")


def shape_change(old, new, units):
    if old[0] != new[0]:
        return f"layer {old[0]} in the base, {new[0]} in the grade"
    moves = []
    size_old = (old[3] - old[1], old[4] - old[2])
    size_new = (new[3] - new[1], new[4] - new[2])
    if size_old != size_new:
        moves.append(f"size {microns(size_old[0], units)} x {microns(size_old[1], units)} um in the base, "
                     f"{microns(size_new[0], units)} x {microns(size_new[1], units)} um in the grade")
    for label, index in (("x", 1), ("y", 2)):
        if new[index] != old[index]:
            moves.append(f"moved {signed(new[index] - old[index], units)} um in {label}")
    if len(old) > 5 or len(new) > 5:
        moves.append("polygon changed")
    return ", ".join(moves) + f" ({shape_text(old, units)} in the base, {shape_text(new, units)} in the grade)"


def compare_shapes(report, base, grade):
    units = report.units
    first, second = base["macro"].pins, grade["macro"].pins
    differences = []
    count = 0
    for name in sorted(set(first) & set(second)):
        old, new = sorted(first[name].shapes), sorted(second[name].shapes)
        count += len(old)
        if old == new:
            continue
        if len(old) != len(new):
            differences.append(f"{name}: {len(old)} port shapes in the base, {len(new)} in the grade")
            continue
        for before, after in zip(old, new):
            if before != after:
                differences.append(f"{name}: {shape_change(before, after, units)}")
                break
    report.group("shapes", differences, f"{count} port shapes of {len(set(first) & set(second))} pins equal "
                 "to the database unit")


def compare_order(report, base, grade, order_file):
    before, base_inside = pin_order(base)
    after, grade_inside = pin_order(grade)
    differences = []
    for side in SIDES:
        old, new = before[side], after[side]
        if old == new:
            continue
        if Counter(old) != Counter(new):
            for name in sorted(set(old) - set(new)):
                differences.append(f"{side}: {name} is on this edge in the base only")
            for name in sorted(set(new) - set(old)):
                differences.append(f"{side}: {name} is on this edge in the grade only")
            continue
        moved = [(position, was, now) for position, (was, now) in enumerate(zip(old, new), 1) if was != now]
        position, was, now = moved[0]
        differences.append(f"{side}: {len(moved)} of {len(old)} positions differ, the first is position {position}, "
                           f"{was} in the base and {now} in the grade")
    if base_inside != grade_inside:
        differences.append(f"signal pins off the outline edge: {', '.join(base_inside) or 'none'} in the base, "
                           f"{', '.join(grade_inside) or 'none'} in the grade")
    counts = ", ".join(f"{len(before[side])} {side}" for side in SIDES)
    if base_inside:
        counts += f", {len(base_inside)} off the edge"
    report.group("pin order", differences, f"{counts}, in the same order")
    for label, order in (("base", before), ("grade", after)):
        for side in SIDES:
            names = order[side]
            ends = f"{names[0]} ... {names[-1]}" if names else "none"
            report.say(f"  {label} {side}: {len(names)} pins, {ends}")
    if order_file:
        with open(order_file, "w") as handle:
            handle.write("# Signal pin order along each edge of the top abstracts, generated by "
                         "scripts/dropin_check.py\n")
            handle.write("# edge position base grade\n")
            for side in SIDES:
                for position in range(max(len(before[side]), len(after[side]))):
                    old = before[side][position] if position < len(before[side]) else "-"
                    new = after[side][position] if position < len(after[side]) else "-"
                    handle.write(f"{side} {position + 1} {old} {new}\n")


def compare_layout(report, label, lef, def_path):
    """Die area and signal pin shapes of a routed DEF against the abstract written from it, reported only"""
    try:
        layout = read_def(def_path)
    except PinOrderError as error:
        report.say(f"FAIL {label} layout: {error}")
        report.failed.append(f"{label} layout unreadable")
        return
    scale = Decimal(lef["units"]) / layout["units"]
    die = tuple(int(value * scale) for value in layout["die"])
    notes = []
    if die != outline_of(lef):
        notes.append(f"die area {die} against the abstract outline {outline_of(lef)}")
    pins = {pin.name: pin for pin in layout["pins"]}
    shapes = 0
    for name, pin in lef["macro"].pins.items():
        if not is_signal(pin):
            continue
        if name not in pins:
            notes.append(f"{name}: in the abstract, not in the layout")
            continue
        boxes = sorted(tuple(int(value * scale) for value in port_box(port)) for port in pins[name].ports)
        abstract = sorted(shape[1:5] for shape in pin.shapes)
        shapes += 1
        if boxes != abstract:
            notes.append(f"{name}: layout {boxes}, abstract {abstract}")
    for name in sorted(set(pins) - set(lef["macro"].pins)):
        notes.append(f"{name}: in the layout, not in the abstract")
    if notes:
        report.say(f"NOTE {label} layout: {len(notes)} difference(s) between {def_path} and {lef['path']}")
        for text in notes[:SHOWN]:
            report.say(f"  {text}")
    else:
        report.say(f"NOTE {label} layout: die area and {shapes} signal pin shapes of {def_path} agree with the "
                   "abstract")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base top's abstract")
    parser.add_argument("grade", help="the grade's top abstract")
    parser.add_argument("--base-def", help="the base top's routed DEF, compared with its abstract for a note")
    parser.add_argument("--grade-def", help="the grade's routed DEF, compared with its abstract for a note")
    parser.add_argument("--order", help="file for the pin order of both abstracts")
    arguments = parser.parse_args()

    try:
        base = read_lef(arguments.base)
        grade = read_lef(arguments.grade)
    except LefError as error:
        print(f"FAIL drop-in: {error}")
        return 1

    report = Report(base["units"])
    print(f"base {base['path']}: {base['macro'].name}, {len(base['macro'].pins)} pins")
    print(f"grade {grade['path']}: {grade['macro'].name}, {len(grade['macro'].pins)} pins")
    compare_macro(report, base, grade)
    compare_pins(report, base, grade)
    compare_shapes(report, base, grade)
    compare_order(report, base, grade, arguments.order)
    for label, lef, def_path in (("base", base, arguments.base_def), ("grade", grade, arguments.grade_def)):
        if def_path:
            compare_layout(report, label, lef, def_path)

    if report.failed:
        print(f"FAIL drop-in: {', '.join(report.failed)} of {grade['path']} against {base['path']}")
        return 1
    print(f"PASS drop-in: {grade['path']} has the outline, pins, pin shapes and pin order of {base['path']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
