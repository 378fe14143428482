#!/usr/bin/env python3
"""Copy of a stitched netlist in which one scan link skips a flop, so that its chain is one shift short"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Scan flops with their Q and scan data nets
flop = re.compile(r"sg13g2_sdfrbpq_\d+\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,|$)", re.S)
flops = {}
for match in flop.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(2))}
    flops[match.group(1).strip()] = (pins.get("Q"), pins.get("SCD"), match)
driver = {q: name for name, (q, scd, match) in flops.items() if q}

# A flop fed straight from another flop that is itself fed straight from a third
for name, (q, scd, match) in flops.items():
    middle = driver.get(scd)
    if middle and driver.get(flops[middle][1]):
        skipped_to = flops[middle][1]
        body = match.group(2)
        patched = re.sub(r"\.SCD\(" + re.escape(scd) + r"\s*\)", lambda found: ".SCD(" + skipped_to + " )", body, count=1)
        if patched == body:
            continue
        text = text[:match.start(2)] + patched + text[match.end(2):]
        open(target, "w").write(text)
        print(f"{name} now takes its scan data from {skipped_to}, past {middle}")
        sys.exit(0)
sys.exit(f"no direct scan link found in {source}")
