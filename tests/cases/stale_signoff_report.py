#!/usr/bin/env python3
"""Copy of a sign-off report.json in which one file's hash no longer matches, as after a layout run that followed sign-off"""

import json
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
report = json.load(open(source))
if name not in report.get("inputs", {}):
    sys.exit(f"{source} names no input {name}")
report["inputs"][name] = "0" * 64
json.dump(report, open(target, "w"), indent=1)
