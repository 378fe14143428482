#!/usr/bin/env python3
"""Copy of a top abstract with one south signal pin moved by one track and two north neighbours swapped

Usage: dropin_move_pin.py IN.lef OUT.lef [--step 0.48]
Prints "moved PIN STEP" and "swapped FIRST SECOND" for the checks on the copy.
"""

import argparse
import re
import sys
from decimal import Decimal

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1$", re.M | re.S)
RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;)$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--step", type=Decimal, default=Decimal("0.48"), help="one Metal4 track, in um")
arguments = parser.parse_args()

text = open(arguments.lef).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not size:
    sys.exit(f"no SIZE in {arguments.lef}")
height = Decimal(size.group(2))

# Signal pins with one shape, by edge and position
edges = {"south": [], "north": []}
for match in PIN.finditer(text):
    name, body = match.group(1), match.group(2)
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    rects = RECT.findall(body)
    if len(rects) != 1:
        continue
    x1, y1, x2, y2 = (Decimal(value) for value in rects[0][1:5])
    edge = "south" if y1 == 0 else "north" if y2 == height else None
    if edge:
        edges[edge].append(((x1 + x2) / 2, name, match, rects[0]))
for pins in edges.values():
    pins.sort(key=lambda pin: (pin[0], pin[1]))


def body_of(pin):
    return pin[2].group(0)


def with_rect(pin, rect):
    return RECT.sub(lambda _: rect[0] + " ".join(rect[1:5]) + rect[5], body_of(pin), count=1)


def number(value):
    return f"{value.normalize():f}" if value else "0"


# Moved pin: the first on the south edge whose neighbours are two tracks away or more, so its order holds
south = edges["south"]
moved = next((pin for index, pin in enumerate(south[1:-1], 1)
              if south[index + 1][0] - pin[0] >= 2 * arguments.step and pin[0] - south[index - 1][0] >= 2 * arguments.step),
             None)

# Swapped pins: the first two neighbours on the north edge with equal shapes but for their place
north = edges["north"]
pair = next(((first, second) for first, second in zip(north, north[1:])
             if Decimal(first[3][3]) - Decimal(first[3][1]) == Decimal(second[3][3]) - Decimal(second[3][1])),
            None)
if moved is None or pair is None:
    sys.exit(f"no pin to move or pair to swap in {arguments.lef}")

rect = list(moved[3])
rect[1] = number(Decimal(rect[1]) + arguments.step)
rect[3] = number(Decimal(rect[3]) + arguments.step)
first, second = pair
replacements = {body_of(moved): with_rect(moved, rect), body_of(first): with_rect(first, second[3]),
                body_of(second): with_rect(second, first[3])}
for old, new in replacements.items():
    text = text.replace(old, new, 1)

with open(arguments.out, "w") as handle:
    handle.write(text)
print(f"moved {moved[1]} {number(arguments.step)}")
print(f"swapped {first[1]} {second[1]}")
