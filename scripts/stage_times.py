#!/usr/bin/env python3
"""Stage wall times of one level's run."""
import argparse
import os
import sys

STAGES = [
    ("synthesis", "synth", "1_synth.v"),
    ("floorplan", "floorplan", "2_floorplan.odb"),
    ("global placement and scan", "global", "3_1_global.odb"),
    ("placement", "place", "3_place.odb"),
    ("clock tree", "cts", "4_cts.odb"),
    ("routing", "route", "5_route.odb"),
    ("ECO", "eco", "5_eco.odb"),
    ("final", "final", "6_final.odb"),
    ("views", "abstract", "{level}_FF.lib"),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("level")
parser.add_argument("--build", default="build")
parser.add_argument("--threads", type=int, required=True)
args = parser.parse_args()

# Start from the synthesis stamp, which the run writes first
folder = os.path.join(args.build, args.level)
start_file = os.path.join(folder, "stamps", "synth")
if not os.path.exists(start_file):
    sys.exit(f"stage_times: missing {start_file}")
previous = os.path.getmtime(start_file)

# Time each stage from its stamp, which is rewritten when the stage starts, or from the end of the
# stage before it, whichever is later, to its output
total = 0.0
print(f"{'stage':28} {'minutes':>8}  threads")
for stage, stamp, output in STAGES:
    path = os.path.join(folder, output.format(level=args.level))
    stamp_path = os.path.join(folder, "stamps", stamp)
    for needed in (path, stamp_path):
        if not os.path.exists(needed):
            sys.exit(f"stage_times: missing {needed}")
    end = os.path.getmtime(path)
    if end < previous:
        sys.exit(f"stage_times: {path} is older than the stage before it, so the stages were not run in one go")
    minutes = (end - max(previous, os.path.getmtime(stamp_path))) / 60
    total += minutes
    print(f"{stage:28} {minutes:8.1f}  {args.threads}")
    previous = end
print(f"{'total':28} {total:8.1f}")
