#!/usr/bin/env python3
"""Copy of a SPEF with extra ground capacitance on one net, to slow a clock tree on purpose"""

import re
import sys

source, target, net, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split("\n")

# Extracted SPEF names its nets through the name map
token = net
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match and match.group(2) == net:
        token = match.group(1)
        break

done = False
inside = False
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "*D_NET" and fields[1] == token:
        lines[index] = f"*D_NET {token} {float(fields[2]) + extra:g}"
        inside = True
    elif inside and line == "*CAP":
        node = lines[index + 1].split()[1]
        lines.insert(index + 1, f"9999 {node} {extra:g}")
        done = True
        break
if not done:
    sys.exit(f"no net {net} in {source}")
open(target, "w").write("\n".join(lines))
