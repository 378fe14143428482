# Reads the drc check of a sign-off report. Fails when the check is missing or did not run its deck, and on any failed
# item but the rules named on the command line, which are printed as left to the chip.
#
#   python3 scripts/drc_verdict.py REPORT.json [RULE ...]
import json
import sys

report_path, chip_rules = sys.argv[1], set(sys.argv[2:])
try:
    checks = json.load(open(report_path))["checks"]
    drc = checks["drc"]
    items = drc["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL drc: cannot read the drc check of {report_path}: {error}")

deck = [item for item in items if item["name"] == "deck"]
if not deck or deck[0]["status"] != "pass":
    sys.exit(f"FAIL drc: {report_path} has no deck that ran")
print(f"drc: {deck[0]['text']} ({drc.get('seconds', 0):.0f} s)")

failed = 0
for item in items:
    if item["status"] == "pass":
        continue
    if item["name"] in chip_rules:
        print(f"NOT JUDGED {item['name']}: left to the chip: {item['text']}")
        continue
    failed += 1
    print(f"FAIL {item['name']}: {item['text']}")
if failed:
    sys.exit(f"FAIL drc: {failed} items failed")
passed = sum(item["status"] == "pass" for item in items)
print(f"PASS drc: {passed} items passed{', ' + ', '.join(sorted(chip_rules)) + ' left to the chip' if chip_rules else ''}")
