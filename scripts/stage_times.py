#!/usr/bin/env python3
"""Stage wall times of one level's run."""
import argparse
import os
import sys

STAGES = [
    ("synthesis", "1_synth.v"),
    ("floorplan", "2_floorplan.odb"),
    ("global placement and scan", "3_1_global.odb"),
    ("placement", "3_place.odb"),
    ("clock tree", "4_cts.odb"),
    ("routing", "5_route.odb"),
    ("ECO", "5_eco.odb"),
    ("final", "6_final.odb"),
    ("views", "{level}_FF.lib"),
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

# Read each stage's end from its output
total = 0.0
print(f"{'stage':28} {'minutes':>8}  threads")
for stage, output in STAGES:
    path = os.path.join(folder, output.format(level=args.level))
    if not os.path.exists(path):
        sys.exit(f"stage_times: missing {path}")
    end = os.path.getmtime(path)
    if end < previous:
        sys.exit(f"stage_times: {path} is older than the stage before it, so the stages were not run in one go")
    minutes = (end - previous) / 60
    total += minutes
    print(f"{stage:28} {minutes:8.1f}  {args.threads}")
    previous = end
print(f"{'total':28} {total:8.1f}")
