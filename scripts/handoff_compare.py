#!/usr/bin/env python3
"""Worst slack with the hand-off constraints against the committed ones, from the logs of scripts/handoff_timing.tcl."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit-ps", type=float, required=True)
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

figures = {}
problems = []
for log in args.logs:
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith("slack ")]
    failures = [line for line in lines if line.startswith("FAIL ")]
    if failures or len(results) != 1:
        problems.append(f"{log}: " + (failures[0] if failures else f"{len(results)} slack lines"))
        continue
    match = re.fullmatch(r"slack (\S+) (\S+) (\S+) (handoff|committed): (.*)", results[0])
    words = match.group(5).split() if match else []
    if not match or len(words) % 2:
        problems.append(f"{log}: unparsed line: {results[0]}")
        continue
    key = match.group(1, 2, 3)
    figures.setdefault(key, {})[match.group(4)] = dict(zip(words[0::2], words[1::2]))

print(f"{'level':15} {'mode':6} {'corner':6} {'figure':13} {'hand-off':>9} {'flat':>9} {'difference':>10}")
compared = 0
for key in sorted(figures):
    sides = figures[key]
    if set(sides) != {"handoff", "committed"}:
        problems.append(f"{' '.join(key)}: no {'committed' if 'handoff' in sides else 'hand-off'} run")
        continue
    handoff, committed = sides["handoff"], sides["committed"]
    if handoff.keys() != committed.keys():
        problems.append(f"{' '.join(key)}: the runs give different figures")
        continue
    for name in handoff:
        if "none" in (handoff[name], committed[name]):
            if handoff[name] != committed[name]:
                problems.append(f"{' '.join(key)} {name}: paths on one side only")
            print(f"{key[0]:15} {key[1]:6} {key[2]:6} {name:13} {handoff[name]:>9} {committed[name]:>9} {'':>10}")
            continue
        difference = (float(handoff[name]) - float(committed[name])) * 1000.0
        compared += 1
        mark = ""
        if abs(difference) > args.limit_ps:
            mark = "  over the limit"
            problems.append(f"{' '.join(key)} {name}: {difference:+.1f} ps")
        print(f"{key[0]:15} {key[1]:6} {key[2]:6} {name:13} {float(handoff[name]):9.4f} {float(committed[name]):9.4f}"
              f" {difference:+8.1f} ps{mark}")

if problems:
    for problem in problems:
        print(f"  {problem}")
    print(f"FAIL handoff timing: {len(problems)} problems, limit {args.limit_ps:g} ps")
    sys.exit(1)
print(f"PASS handoff timing: {compared} slacks within {args.limit_ps:g} ps of flat timing with the committed constraints")
