#!/usr/bin/env python3
"""Check that the layouts, views and constraints that a sign-off run read are still the files in place"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("report", type=Path, help="report.json of the sign-off run")
parser.add_argument("--build", default="build", help="build folder that the run's build/ paths stand for")
arguments = parser.parse_args()

try:
    report = json.loads(arguments.report.read_text())
    inputs = report["inputs"]
    verdict = report["verdict"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL sign-off inputs: cannot read the inputs of {arguments.report}: {error}")
    sys.exit(1)

failures = []
checked = 0
for name, digest in sorted(inputs.items()):
    if name.startswith("build/"):
        path = Path(arguments.build) / name[len("build/"):]
    elif name.startswith("constraints/"):
        path = Path(name)
    else:
        continue
    checked += 1
    if not path.is_file():
        failures.append(f"{name} is missing")
    elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
        failures.append(f"{name} changed after the sign-off run")

name = report.get("name", arguments.report.parent.name)
print(f"sign-off run of {name}: verdict {verdict}, {checked} layout, view and constraint files read")
if checked == 0:
    failures.append("the run names no layout, view or constraint file")
for failure in failures:
    print(f"  {failure}")
if failures:
    print(f"FAIL sign-off inputs {name}: {len(failures)} of {checked} files differ from what the run read")
    sys.exit(1)
print(f"PASS sign-off inputs {name}")
