#!/usr/bin/env python3
"""Hand-off readback of one level"""
import argparse
import difflib
import os
import sys

from run import run_session

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--handoff", required=True, help="hand-off folder, holding one folder a level")
parser.add_argument("--logs", required=True, help="folder of the logs, and of the source constraints' records")
parser.add_argument("--only", default="lef,gds,timing", help="views to read, of lef, gds and timing")
parser.add_argument("--modes", default="func shift capture bist")
args = parser.parse_args()
level = args.level
folder = f"{args.handoff}/{level}"
steps = args.only.split(",")
environment = {"LEVEL": level, "HANDOFF": args.handoff, "LOGS": args.logs}

# Stop on a missing view, which no session can read
modes = args.modes.split()
names = [f"{level}.lef", f"{level}.gds", f"{level}.v", f"{level}.spef"]
names += [f"{level}_{corner}.lib" for corner in ["SS", "TT", "FF"]] + [f"{level}.{mode}.sdc" for mode in modes]
missing = [name for name in names if not os.path.exists(f"{folder}/{name}")]
if missing:
    print(f"readback {level}: FAIL missing {' '.join(missing)} in {folder}")
    sys.exit(2)

# List the sessions: the abstract in OpenROAD, the layout in KLayout, the timing views in OpenSTA
sessions = []
if "lef" in steps:
    sessions.append(("LEF", ["openroad", "-exit", "-no_splash", "-threads", "4", "scripts/handoff/read_lef.tcl"], {}))
if "gds" in steps:
    python = os.environ.get("PYTHON_EXE", "python3")
    sessions.append(("GDS", [python, "scripts/handoff/read_gds.py", level, folder], {}))
if "timing" in steps:
    for mode in modes:
        sessions.append((f"timing {mode}", ["sta", "-no_splash", "-threads", "4", "-exit", "scripts/handoff/read_timing.tcl"],
                         {"MODE": mode}))

# Run each session, and compare what the hand-off constraints do with what the source constraints did
verdicts = []
for name, command, extra in sessions:
    print(f"readback {level}: reading the {name} view", flush=True)
    log_name = f"{args.logs}/readback_{name.replace(' ', '_')}.log"
    problems, allowed = run_session(command, log_name, dict(environment, **extra))
    if name.startswith("timing") and not problems:
        mode = extra["MODE"]
        source, readback = (f"{args.logs}/{mode}.{kind}.txt" for kind in ["source", "readback"])
        if not os.path.exists(source):
            problems.append(f"missing {source}, which is written with the hand-off constraints")
        else:
            with open(source) as before, open(readback) as after:
                difference = list(difflib.unified_diff(before.readlines(), after.readlines(), "source", "hand-off", n=0))
            if difference:
                print("".join(difference[:12]), end="")
                problems.append(f"{level}.{mode}.sdc does not time the design as constraints/{level}.{mode}.sdc does")
    verdicts.append((name, problems, allowed))

# Report each view
for name, problems, allowed in verdicts:
    if problems:
        print(f"readback {level} {name}: FAIL {problems[-1]}")
    else:
        print(f"readback {level} {name}: PASS ({allowed} kit warnings allowed)")
sys.exit(1 if any(problems for _, problems, _ in verdicts) else 0)
