# Markers of the kit's density deck by rule; fails on any rule not named on the command line
import sys
import xml.etree.ElementTree as ElementTree

report = sys.argv[1]
allowed = set(sys.argv[2:])
counts = {}
try:
    items = list(ElementTree.parse(report).getroot().iter("item"))
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL density: cannot read {report}: {error}")
for item in items:
    rule = item.find("category").text.strip("'")
    counts[rule] = counts.get(rule, 0) + 1

failed = False
for rule, count in sorted(counts.items()):
    verdict = "left to the chip" if rule in allowed else "FAIL"
    failed |= rule not in allowed
    print(f"{verdict} {rule}: {count} markers")
if failed:
    sys.exit(1)
print(f"PASS density: no marker outside {', '.join(sorted(allowed)) or 'none'}")
