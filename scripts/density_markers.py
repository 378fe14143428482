# Verdict of the kit's density deck on one level's GDS: markers by rule from its report, and with --log each
# layer's density and margin from its log. Fails on a marker of any rule not left to the chip, on a report or log
# that cannot be read, and on a density line that cannot be parsed.
#
#   python3 scripts/density_markers.py REPORT.lyrdb [--log DENSITY.log] [--chip RULE=LAYER ...]
#
# A rule left to the chip is printed with its reason and never counted as a pass: the layer is not judged here.
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

DENSITY_LINE = re.compile(r"^(?:.*\) : )?(\S+)\s+Density % =\s*([0-9.]+)%\s+\[(.*)\]\s*$")
BOUND = re.compile(r"^(Min|Max) = ([0-9.]+)%$")


def fail(message):
    print(f"FAIL density: {message}")
    sys.exit(1)


def read_markers(report):
    try:
        items = list(ElementTree.parse(report).getroot().iter("item"))
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    counts = {}
    for item in items:
        category = item.find("category")
        if category is None or not category.text:
            fail(f"{report}: a marker without a rule")
        rule = category.text.strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def read_densities(log):
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    layers = {}
    for line in lines:
        if "Density %" not in line:
            continue
        match = DENSITY_LINE.match(line)
        if not match:
            fail(f"{log}: cannot parse: {line.strip()}")
        layer, value, text, bounds = match.group(1), float(match.group(2)), match.group(3), {}
        for part in text.split(","):
            bound = BOUND.match(part.strip())
            if not bound:
                fail(f"{log}: cannot parse the bounds of {layer}: {text}")
            bounds[bound.group(1)] = float(bound.group(2))
        layers[layer] = (value, bounds)
    if not layers:
        fail(f"{log}: no density table")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log")
    parser.add_argument("--chip", action="append", default=[], metavar="RULE=LAYER",
                        help="a rule left to the chip, with the layer that it judges")
    arguments = parser.parse_args()
    chip = {}
    for entry in arguments.chip:
        rule, _, layer = entry.partition("=")
        if not rule or not layer:
            fail(f"--chip takes RULE=LAYER, not {entry}")
        chip[rule] = layer

    counts = read_markers(arguments.report)
    failed = False
    for rule, count in sorted(counts.items()):
        if rule in chip:
            continue
        failed = True
        print(f"FAIL {rule}: {count} markers")

    if arguments.log:
        layers = read_densities(arguments.log)
        chip_layers = set(chip.values())
        missing = sorted(chip_layers - set(layers))
        if missing:
            fail(f"{arguments.log}: no density line for {', '.join(missing)}")
        lowest = None
        for layer, (value, bounds) in layers.items():
            if layer in chip_layers:
                continue
            margins = []
            if "Min" in bounds:
                margins.append(value - bounds["Min"])
            if "Max" in bounds:
                margins.append(bounds["Max"] - value)
            margin = min(margins)
            print(f"{layer:10s} {value:6.2f}%  margin {margin:+6.2f} points")
            if lowest is None or margin < lowest[1]:
                lowest = (layer, margin)
        if lowest is None:
            fail(f"{arguments.log}: no layer of the block's own in the density table")
        print(f"lowest margin: {lowest[0]}, {lowest[1]:+.2f} points")

    for rule, layer in sorted(chip.items()):
        print(f"NOT JUDGED {rule} ({layer}): left to the chip, whose {layer} straps and fill over the block must meet "
              f"the rule; {counts.get(rule, 0)} markers here, not counted as a pass")
    if failed:
        sys.exit(1)
    left = f", {', '.join(sorted(chip))} left to the chip" if chip else ""
    print(f"PASS density: no marker on the block's own layers{left}")


if __name__ == "__main__":
    main()
