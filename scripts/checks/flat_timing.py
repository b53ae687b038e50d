#!/usr/bin/env python3
"""Flat timing across the hierarchy."""
import argparse
import os
import sys

from sessions import Missing, fail_missing, read_summary

parser = argparse.ArgumentParser()
parser.add_argument("--level", default="firn_ddm", choices=["firn_ddm", "dematch_partition"])
parser.add_argument("--sessions", help="folder of the flat sessions, build/checks/flat/LEVEL by default")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
parser.add_argument("--min-slack", type=float, default=0.0, help="least setup and hold slack in ps")
parser.add_argument("--paths", type=int, default=3, help="boundary paths listed per session and check")
args = parser.parse_args()
sessions = args.sessions or f"build/checks/flat/{args.level}"
sys.stdout.reconfigure(line_buffering=True)

# Read every session
print(f"flat_timing: reading {sessions}")
summaries = {}
try:
    for corner in args.corners:
        for mode in args.modes:
            summaries[corner, mode] = read_summary(sessions, corner, mode)
except (Missing, OSError, ValueError) as error:
    fail_missing("flat_timing", error)

# Judge slack and derates per mode and corner
failures = 0
print(f"\n{'mode':8} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10}  derates")
for (corner, mode), values in summaries.items():
    derates = (values.get("derate-early"), values.get("derate-late"))
    derates_ok = derates == (0.95, 1.05)
    slack_ok = min(values["setup_wns"], values["hold_wns"]) >= args.min_slack
    failures += (not derates_ok) + (not slack_ok)
    print(f"{mode:8} {corner:6} {values['setup_wns']:10.1f} {values['setup_tns']:10.1f} "
          f"{values['hold_wns']:10.1f} {values['hold_tns']:10.1f}  {derates[0]}/{derates[1]}"
          f"  {'pass' if slack_ok and derates_ok else 'FAIL'}")
print(f"(ps; pass needs setup and hold WNS >= {args.min_slack:g} ps and derates 0.95/1.05)")

# List the worst paths across a partition boundary
for (corner, mode) in summaries:
    if args.level != "firn_ddm":
        break
    path = os.path.join(sessions, f"{corner}_{mode}", "boundary.tsv")
    if not os.path.exists(path):
        print(f"flat_timing: no boundary paths in {path}")
        failures += 1
        continue
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    print(f"\nworst paths across a partition boundary, {mode} at {corner} (slack ps, route, start -> end)")
    for check in ("setup", "hold"):
        worst = sorted((row for row in rows if row[0] == check), key=lambda row: float(row[1]))
        for row in worst[: args.paths]:
            print(f"  {check:5} {float(row[1]):8.1f}  {row[4]:32}  {row[2]} -> {row[3]}")

# Judge the annotation, which a boundary net the SPEFs fail to join leaves partial
partial = [f"{mode} at {corner}" for (corner, mode), values in summaries.items()
           if values.get("partial", 0) and not values["ideal"]]
unannotated = max(values.get("unannotated", 0) for values in summaries.values())
print(f"\nflat_timing: at most {unannotated:.0f} drivers without parasitics in a session")
if partial:
    print(f"flat_timing: FAIL drivers only partly annotated in {', '.join(partial)}")
    failures += 1

ideal = [f"{mode} at {corner}" for (corner, mode), values in summaries.items() if values["ideal"]]
if ideal:
    print(f"flat_timing: FAIL {len(ideal)} sessions ran with ideal clocks and no top parasitics, "
          "which is a development run only")
    failures += 1
if failures:
    print(f"flat_timing: FAIL ({failures})")
    raise SystemExit(1)
print("flat_timing: PASS")
