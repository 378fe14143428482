#!/usr/bin/env python3
"""Copy of a routed DEF with one signal pin broken in its PINS section

unplaced: the pin's PLACED or FIXED line removed; garbled: its LAYER line cut short; stray: the pin renamed to a port that
no interface has.
"""

import sys

case, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().splitlines(keepends=True)

# First signal pin in the PINS section, with its LAYER and PLACED or FIXED lines
start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
header = next(index for index in range(start, len(lines))
              if lines[index].lstrip().startswith("- ") and "USE SIGNAL" in lines[index])
layer = next(index for index in range(header, len(lines)) if "+ LAYER" in lines[index])
placed = next(index for index in range(header, len(lines)) if "+ PLACED" in lines[index] or "+ FIXED" in lines[index])
name = lines[header].split()[1]

if case == "unplaced":
    del lines[placed]
    print(f"{target}: pin {name} has no PLACED or FIXED line (line {placed + 1} of {source} removed)")
elif case == "garbled":
    lines[layer] = lines[layer].split("(")[0] + "( 0\n"
    print(f"{target}: the LAYER line of pin {name} is cut short (line {layer + 1})")
elif case == "stray":
    lines[header] = lines[header].replace(f"- {name} ", "- spare_in ", 1)
    print(f"{target}: pin {name} is renamed spare_in (line {header + 1})")
else:
    sys.exit(f"unknown case {case}: unplaced, garbled or stray")
open(target, "w").write("".join(lines))
