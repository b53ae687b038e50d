#!/usr/bin/env python3
"""Settling delay from test_mode and scan_en to the scan enables and group multiplexers."""
import argparse
import csv
import os
import sys

from sessions import Missing, fail_missing, group_of, session_folder

GROUPS = ["top", "u_partition0", "u_partition1", "u_partition2", "u_partition3"]
KINDS = ["scan_enable", "clock_select"]

parser = argparse.ArgumentParser()
parser.add_argument("--sessions", default="build/checks/flat/firn_ddm")
parser.add_argument("--corner", default="SS")
parser.add_argument("--limit", type=float, default=5000.0, help="largest delay, ps")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

print(f"static_settle: func mode at {args.corner}, from {args.sessions}")
try:
    path = os.path.join(session_folder(args.sessions, args.corner, "func"), "static_pins.tsv")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
except (Missing, OSError) as error:
    fail_missing("static_settle", error)

# Collect the latest arrival of each kind in each group
worst = {}
count = {}
failures = 0
for row in rows:
    key = (group_of(row["pin"], "firn_ddm"), row["kind"])
    if row["kind"] not in KINDS:
        fail_missing("static_settle", f"unknown kind {row['kind']} in {path}")
    if not row["late_ps"]:
        print(f"FAIL no arrival at {row['pin']}, which neither pin reaches")
        failures += 1
        continue
    late = float(row["late_ps"])
    count[key] = count.get(key, 0) + 1
    if key not in worst or late > worst[key][0]:
        worst[key] = (late, row["pin"])

# Judge every group, and require all ten multiplexer selects
print(f"{'group':14} {'kind':13} {'pins':>6} {'latest ps':>10} {'limit':>6}")
for group in GROUPS:
    for kind in KINDS:
        if kind == "clock_select" and group != "top":
            continue
        if (group, kind) not in worst:
            fail_missing("static_settle", f"no {kind} pin in {group}")
        late, pin = worst[(group, kind)]
        ok = late <= args.limit
        failures += not ok
        print(f"{group:14} {kind:13} {count[(group, kind)]:6} {late:10.1f} {args.limit:6.0f}  {'pass' if ok else 'FAIL'}  {pin}")
if count[("top", "clock_select")] != 10:
    print(f"FAIL {count[('top', 'clock_select')]} multiplexer select pins, not 10")
    failures += 1

latest = max(worst.values())
print(f"latest: {latest[0]:.1f} ps at {latest[1]}")
if failures:
    print(f"static_settle: FAIL ({failures})")
    raise SystemExit(1)
print("static_settle: PASS")
