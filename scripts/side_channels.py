#!/usr/bin/env python3
"""Nets that cross the partition's SRAM row through its side channels, from the routed DEF."""
import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL side channels: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--pitch", type=float, required=True)
args = parser.parse_args()

# SRAM size
try:
    lef = open(args.lef).read()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")
size = re.search(r"MACRO " + re.escape(args.macro) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.S)
if not size:
    fail(f"no SIZE of {args.macro} in {args.lef}")
args.width, args.height = float(size.group(1)), float(size.group(2))

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail("no UNITS line")
units = int(units.group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
rows = [int(x) for x in re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ ", text, re.M)]
if not die or not rows:
    fail("no DIEAREA or no ROW lines")
die_width = int(die.group(3)) / units
core_left = min(rows) / units

# SRAM row
places = re.findall(r"^\s*- (\S+) " + re.escape(args.macro) + r" \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                    text, re.M)
if len(places) != 2:
    fail(f"found {len(places)} placements of {args.macro}, not 2")
xs = [int(x) / units for _, x, _, _ in places]
ys = [int(y) / units for _, _, y, _ in places]
row_left = min(xs)
row_right = row_left + args.width
row_bottom = min(ys)
row_top = max(ys) + args.height
channels = {"west": (core_left, row_left), "east": (row_right, die_width - core_left)}

# Vertical wire segments beside the row
if "\nNETS " not in text or "END NETS" not in text:
    fail("no NETS section")
nets = text[text.index("\nNETS "):text.index("END NETS")]
entries = re.split(r"\n\s*- ", nets)[1:]
segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)([^\n]*)")
point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
crossing = {name: collections.defaultdict(set) for name in channels}
tracks = {name: collections.defaultdict(set) for name in channels}
connections = {}
for entry in entries:
    net = entry.split()[0]
    connections[net] = re.findall(r"\( (\S+) \S+ \)", entry.split("+")[0])
    for match in segment.finditer(entry):
        layer = match.group(1)
        previous = None
        for x, y in point.findall(match.group(2)):
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous and x == previous[0] and y != previous[1]:
                low, high = sorted((y, previous[1]))
                if low < row_top and high > row_bottom:
                    for name, (left, right) in channels.items():
                        if left < x < right:
                            crossing[name][layer].add(net)
                            tracks[name][layer].add(round(x, 3))
            previous = (x, y)


# Function of a net: the modules of the named cells that it reaches through buffers, or its block pins
nets_of = collections.defaultdict(list)
for net, instances in connections.items():
    for instance in instances:
        nets_of[instance].append(net)


def modules(net):
    found = set()
    seen = {net}
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            for instance in connections.get(current, []):
                name = instance.replace("\\", "")
                if instance == "PIN":
                    found.add("pin " + re.sub(r"\[\d+\]$", "", current))
                elif "." in name:
                    found.add(name.split(".")[0])
                else:
                    following += [other for other in nets_of[instance] if other not in seen]
        if found:
            return found
        seen.update(following)
        frontier = following
    return found


# Report
print(f"SRAM row x {row_left:.2f} to {row_right:.2f} um, y {row_bottom:.2f} to {row_top:.2f} um")
total = set()
for name, (left, right) in channels.items():
    layers = crossing[name]
    nets_here = set().union(*layers.values()) if layers else set()
    total |= nets_here
    capacity = int((right - left) / args.pitch)
    print(f"{name} channel: {right - left:.2f} um wide, {len(nets_here)} nets, "
          f"{capacity} tracks a vertical layer")
    for layer in sorted(layers):
        print(f"  {layer}: {len(layers[layer])} nets on {len(tracks[name][layer])} tracks")
    groups = collections.Counter()
    for net in nets_here:
        found = modules(net)
        groups[" ".join(sorted(found)) if found else "buffer or clock nets only"] += 1
    for group, count in groups.most_common():
        print(f"  {count:4d} {group}")
    spares = [net for net in nets_here if any(i.startswith("spare_") for i in connections.get(net, []))]
    print(f"  spare cell nets: {len(spares)}")
print(f"nets across the SRAM row: {len(total)}")
