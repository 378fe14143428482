#!/usr/bin/env python3
"""Copy of a SPEF without every tenth net, so that those nets have no parasitics"""

import sys

source, target = sys.argv[1], sys.argv[2]
kept = []
count = 0
skipping = False
for line in open(source):
    if line.startswith("*D_NET"):
        count += 1
        skipping = count % 10 == 0
    if not skipping:
        kept.append(line)
    if skipping and line.startswith("*END"):
        skipping = False
if count < 10:
    sys.exit(f"{source} has {count} nets")
open(target, "w").write("".join(kept))
