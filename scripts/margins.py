#!/usr/bin/env python3
"""Timing margins of one sign-off run, by check and corner."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report.json of a sign-off run")
args = parser.parse_args()

# Read the slack items, named KIND/MODE/CORNER with the slack in ns first in the text
try:
    with open(args.report) as handle:
        report = json.load(handle)
    items = report["checks"]["slack"]["items"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"margins: cannot read the slack items of {args.report}: {error}")
if not items:
    sys.exit(f"margins: {args.report} has no slack items")

# Keep the worst slack of each kind and corner over every mode
worst = {}
for item in items:
    try:
        kind, mode, corner = item["name"].split("/")
        slack = float(item["text"].split()[0]) * 1000
    except ValueError:
        sys.exit(f"margins: unreadable slack item {item['name']}: {item['text']}")
    key = (kind, corner)
    if key not in worst or slack < worst[key][0]:
        worst[key] = (slack, mode, item["text"].split(", ", 1)[-1])

# Print one row for each kind, with the corners side by side
corners = ["SS", "TT", "FF"]
print(f"# {report['name']}: {report['verdict']}")
print(f"{'check':22}" + "".join(f"{corner:>12}" for corner in corners) + "  worst path")
for kind in sorted({kind for kind, corner in worst}):
    cells = []
    for corner in corners:
        cells.append(f"{worst[(kind, corner)][0]:12.1f}" if (kind, corner) in worst else f"{'-':>12}")
    slack, mode, path = min(worst[(kind, corner)] for corner in corners if (kind, corner) in worst)
    print(f"{kind:22}" + "".join(cells) + f"  {mode}: {path}")
