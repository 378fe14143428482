#!/usr/bin/env python3
"""Hand-off copy of a level's timing view, with the level's library name and its clock pins' minimum periods"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER = re.compile(r"(\w+)\s*\(\s*([^()]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*([^;]*?)\s*;")
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"\s*\)\s*;')


class LibertyError(Exception):
    pass


def skip(text, index):
    """Index past a comment or string that starts at index, or index itself"""
    if text.startswith("/*", index):
        end = text.find("*/", index + 2)
        if end < 0:
            raise LibertyError("a comment runs to the end of the file")
        return end + 2
    if text[index] == '"':
        end = text.find('"', index + 1)
        if end < 0:
            raise LibertyError("a string runs to the end of the file")
        return end + 1
    return index


class Group:
    def __init__(self, kind, name, start, body, end):
        self.kind = kind
        self.name = name.strip('"')
        self.start = start
        self.body = body
        self.end = end


def children(text, start, end):
    """Groups directly inside text[start:end], and the spans of text at that level between them"""
    groups = []
    spans = []
    index = start
    span_start = start
    while index < end:
        after = skip(text, index)
        if after != index:
            index = after
            continue
        character = text[index]
        if character == "}":
            raise LibertyError(f"unmatched '}}' at offset {index}")
        if character == "{":
            header_start = max(text.rfind(";", span_start, index), text.rfind("}", span_start, index),
                               text.rfind("*/", span_start, index) + 1, span_start - 1) + 1
            match = HEADER.search(text, header_start, index + 1)
            if not match or match.end() != index + 1:
                raise LibertyError(f"cannot read the group header before offset {index}")
            depth = 1
            cursor = index + 1
            while depth:
                if cursor >= end:
                    raise LibertyError(f"the {match.group(1)} group at offset {match.start()} is never closed")
                after = skip(text, cursor)
                if after != cursor:
                    cursor = after
                    continue
                depth += {"{": 1, "}": -1}.get(text[cursor], 0)
                cursor += 1
            spans.append((span_start, match.start()))
            groups.append(Group(match.group(1), match.group(2), match.start(), index + 1, cursor - 1))
            index = cursor
            span_start = cursor
            continue
        index += 1
    spans.append((span_start, end))
    return groups, spans


def attributes(text, spans):
    found = {}
    for start, end in spans:
        for match in ATTRIBUTE.finditer(text, start, end):
            found.setdefault(match.group(1), []).append(match)
    return found


def number(text, what):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LibertyError(f"{what}: {text!r} is not a number") from None


def read_view(text, cell_name):
    groups, _ = children(text, 0, len(text))
    libraries = [group for group in groups if group.kind == "library"]
    if len(groups) != 1 or len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups and {len(groups) - len(libraries)} other groups "
                           "at the top of the file, where one library must stand alone")
    library = libraries[0]
    inside, _ = children(text, library.body, library.end)
    cells = [group for group in inside if group.kind == "cell"]
    if [cell.name for cell in cells] != [cell_name]:
        raise LibertyError(f"cells {', '.join(cell.name for cell in cells) or 'none'}, where {cell_name} alone "
                           "must stand")
    cell = cells[0]
    pins, _ = children(text, cell.body, cell.end)
    clocks = {}
    for pin in pins:
        if pin.kind != "pin":
            continue
        timings, spans = children(text, pin.body, pin.end)
        found = attributes(text, spans)
        values = {name: [match.group(2) for match in matches] for name, matches in found.items()}
        if values.get("clock") != ["true"] or values.get("direction") != ["input"]:
            continue
        periods = []
        for timing in timings:
            if timing.kind != "timing":
                continue
            tables, timing_spans = children(text, timing.body, timing.end)
            kinds = [match.group(2) for match in attributes(text, timing_spans).get("timing_type", [])]
            if kinds != ["minimum_period"]:
                continue
            for table in tables:
                match = VALUES.fullmatch(text[table.body:table.end].strip())
                if table.kind not in ("rise_constraint", "fall_constraint") or table.name != "scalar" or not match:
                    raise LibertyError(f"pin {pin.name}: cannot read the {table.kind} of its minimum_period arc")
                periods.append((table, number(match.group(1), f"pin {pin.name} minimum_period")))
        clocks[pin.name] = (pin, found.get("min_period", []), periods)
    return library, cell, clocks


def mark(text, cell_name, library_name, periods, source):
    library, cell, clocks = read_view(text, cell_name)
    if set(clocks) != set(periods):
        missing = sorted(set(clocks) - set(periods))
        unknown = sorted(set(periods) - set(clocks))
        problems = [f"no period for {name}" for name in missing] + [f"no clock pin {name}" for name in unknown]
        raise LibertyError(f"clock input pins {', '.join(sorted(clocks)) or 'none'} in the view: {', '.join(problems)}")
    edits = []
    notes = []
    for name in sorted(clocks):
        pin, attributes_found, arcs = clocks[name]
        period = periods[name]
        for table, value in arcs:
            if value > period:
                raise LibertyError(f"pin {name}: the view's own minimum period, {value} ns, is longer than the "
                                   f"level's {period} ns")
            match = VALUES.search(text, table.body, table.end)
            edits.append((match.start(1), match.end(1), f"{period:.5f}"))
        for match in attributes_found:
            edits.append((match.start(), match.end(), f"min_period : {period};"))
        if not attributes_found:
            line_start = text.rfind("\n", 0, pin.start) + 1
            indent = text[line_start:pin.start] + "  "
            edits.append((pin.body, pin.body, f"\n{indent}min_period : {period};"))
        computed = ", ".join(sorted({str(value) for _, value in arcs})) or "none"
        notes.append(f"{name} {period} ns (the view's own {computed})")
    header = HEADER.match(text, library.start)
    edits.append((header.start(2), header.end(2), library_name))
    edits.append((0, 0, f"/* Library name and clock pin minimum periods set for the hand-off by scripts/handoff_liberty.py"
                        f" from {source} */\n"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, notes


def check(text, cell_name, library_name, periods):
    """The written view read back: its name, and each clock pin's min_period and minimum_period arcs"""
    library, _, clocks = read_view(text, cell_name)
    problems = []
    if library.name != library_name:
        problems.append(f"library {library.name}")
    for name, (_, attributes_found, arcs) in sorted(clocks.items()):
        declared = [number(match.group(2), f"pin {name} min_period") for match in attributes_found]
        if declared != [periods[name]] or any(value != periods[name] for _, value in arcs):
            problems.append(f"pin {name}: min_period {declared}, arcs {[str(value) for _, value in arcs]}")
    if problems:
        raise LibertyError("the written view reads back wrong: " + "; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=Path, help="timing view written by the layout session")
    parser.add_argument("output", type=Path)
    parser.add_argument("--cell", required=True, help="the block's cell, which stays as it is")
    parser.add_argument("--library", required=True, help="library name of the hand-off copy")
    parser.add_argument("--period", action="append", default=[], metavar="PIN=NS",
                        help="minimum period of a clock input pin; every clock input pin needs one")
    arguments = parser.parse_args()

    periods = {}
    try:
        for item in arguments.period:
            pin, _, value = item.partition("=")
            periods[pin] = number(value, f"--period {item}")
        text = arguments.view.read_text(encoding="ascii")
        marked, notes = mark(text, arguments.cell, arguments.library, periods, arguments.view.name)
        check(marked, arguments.cell, arguments.library, periods)
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        print(f"FAIL hand-off view {arguments.output.name}: {error}")
        return 1
    arguments.output.write_text(marked, encoding="ascii")
    print(f"{arguments.output.name}: library {arguments.library}, cell {arguments.cell}, min_period {'; '.join(notes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
