#!/usr/bin/env python3
# ==========================================================================
# compare_signoff.py - slack of two sign-off runs side by side
# ==========================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=2, action="append", required=True, metavar=("GRADE", "REPORT"),
                    help="grade and report.json of the earlier layout")
parser.add_argument("--after", nargs=2, action="append", required=True, metavar=("GRADE", "REPORT"),
                    help="grade and report.json of the later layout")
parser.add_argument("--kinds", default="setup,hold,removal,recovery",
                    help="slack items to compare, by kind")
arguments = parser.parse_args()

CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}


def slack_items(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        sys.exit(f"compare_signoff.py: {path} has no slack items")
    items = {}
    for item in check["items"]:
        kind, mode, corner = item["name"].split("/")
        match = re.match(r"(-?[0-9.]+) ns", item["text"])
        if not match:
            sys.exit(f"compare_signoff.py: unreadable slack item in {path}: {item}")
        items[(kind, mode, CORNERS.get(corner, corner))] = float(match.group(1))
    return items


before = {grade: slack_items(path) for grade, path in arguments.before}
after = {grade: slack_items(path) for grade, path in arguments.after}
if sorted(before) != sorted(after):
    sys.exit("compare_signoff.py: the two sides name different grades")

# Table
kinds = arguments.kinds.split(",")
rows = []
for grade in sorted(before):
    for kind in kinds:
        for mode in ("func", "shift"):
            for corner in ("slow", "typical", "fast"):
                key = (kind, mode, corner)
                if key not in before[grade] or key not in after[grade]:
                    sys.exit(f"compare_signoff.py: {kind}/{mode}/{corner} missing at grade {grade}")
                old = before[grade][key]
                new = after[grade][key]
                rows.append((f"{grade} MHz", kind, mode, corner, f"{old:+.3f}", f"{new:+.3f}",
                             f"{(new - old) * 1000:+.1f}"))

header = ("Grade", "Check", "Mode", "Corner", "Before (ns)", "After (ns)", "Change (ps)")
widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
