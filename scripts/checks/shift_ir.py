#!/usr/bin/env python3
"""Shift-mode IR drop of one level."""
import argparse
import csv
import os
import re
import subprocess
import sys
import time
import tomllib

SUPPLY_VOLTS = 0.63

# Sheet and via resistances of the sign-off IR check, in ohms
LAYER_OHMS = [
    ("V0", 0.0), ("M1", 1.268), ("V1", 17.2), ("M2", 0.832), ("V2", 17.2), ("M3", 0.654),
    ("V3", 17.2), ("M4", 0.487), ("V4", 11.8), ("M5", 0.463), ("V5", 11.8), ("M6", 0.38),
    ("V6", 8.2), ("M7", 0.401), ("V7", 8.2), ("M8", 0.401), ("V8", 6.3), ("M9", 0.401),
    ("V9", 6.3), ("Pad", 0.401),
]
MACRO_VIEWS = {
    "dematch_partition": ["fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64"],
    "firn_ddm": ["fakeram_256x64"],
}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["dematch_partition", "firn_ddm"])
parser.add_argument("--database")
parser.add_argument("--spef")
parser.add_argument("--vcd")
parser.add_argument("--scope", help="VCD scope of the design, found from the VCD when left out")
parser.add_argument("--config", help="sign-off configuration with the bump feed points, signoff/LEVEL.toml by default")
parser.add_argument("--macro-mw", type=float, help="power of each SRAM in mW, the locked estimate by default")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit", type=float, help="drop limit of the level in %% of the supply")
parser.add_argument("--slice-limit", type=float, default=3.0)
parser.add_argument("--out", default="build/checks/ir")
args = parser.parse_args()

level = args.level
database = args.database or f"build/{level}/6_final.odb"
spef = f"build/{level}/6_final.spef" if args.spef is None else args.spef
vcd = args.vcd or f"build/scan/{level}/shift.vcd"
out = os.path.join(args.out, level)
started = time.time()
sys.stdout.reconfigure(line_buffering=True)


def stop(message):
    print(f"shift_ir {level}: FAIL {message}")
    sys.exit(2)


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


# Check the inputs
for path in [database, vcd] + ([spef] if spef else []):
    if not os.path.exists(path):
        stop(f"missing {path}")
print(f"shift_ir {level}: {database}, {spef or 'no SPEF'}, {vcd}")

# Read the limits and the SRAM power estimates
with open(f"signoff/{level}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)
with open(args.config or f"signoff/{level}.toml", "rb") as handle:
    config = tomllib.load(handle)
limit = args.limit if args.limit is not None else limits["limits"]["ir_drop_pct"]
macro_watts = {name: milliwatts / 1e3 for name, milliwatts in limits["power"]["macro_mw"].items()}
if args.macro_mw is not None:
    macro_watts = {name: args.macro_mw / 1e3 for name in macro_watts}
print(f"shift_ir {level}: limit {limit}% of {SUPPLY_VOLTS} V per rail, power scaled by {args.scale}")
print(f"shift_ir {level}: SRAMs at " + ", ".join(f"{name} {1e3 * watts:g} mW" for name, watts in macro_watts.items()))


# Find the design's scope in the VCD: the shallowest one that holds the scan ports
def find_scope(path):
    stack = []
    names = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                names.setdefault(tuple(stack), set()).add(words[4])
            elif words[0] == "$enddefinitions":
                break
    for scope, held in sorted(names.items(), key=lambda item: len(item[0])):
        if {"scan_en", "scan_in", "test_mode"} <= held:
            return "/".join(scope)
    return None


scope = args.scope or find_scope(vcd)
if not scope:
    stop(f"no scope in {vcd} holds scan_en, scan_in and test_mode")
print(f"shift_ir {level}: VCD scope {scope}")


# Measure the toggle density and duty of every one-bit net in the design's scope
def net_activity(path, scope):
    stack = []
    names = {}
    header = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            header += line if len(header) < 4096 else ""
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and words[2] == "1" and "/".join(stack) == scope:
                names.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        found = re.search(r"\$timescale\s*(\d*)\s*(fs|ps|ns|us)", header)
        if not found:
            stop(f"no timescale in {path}")
        tick = float(found.group(1) or 1) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[found.group(2)]

        value = {}
        since = {}
        toggles = dict.fromkeys(names, 0)
        high = dict.fromkeys(names, 0)
        first = None
        now = 0
        for line in handle:
            mark = line[:1]
            if mark == "#":
                now = int(line[1:])
                if first is None:
                    first = now
                continue
            code = line[1:].strip()
            if mark not in "01xzXZ" or code not in names:
                continue
            old = value.get(code)
            if old == "1":
                high[code] += now - since[code]
            if old in ("0", "1") and mark in "01" and mark != old:
                toggles[code] += 1
            value[code] = mark
            since[code] = now
    for code, old in value.items():
        if old == "1":
            high[code] += now - since[code]
    span = now - (first or 0)
    if span <= 0:
        stop(f"{path} covers no time")
    return names, toggles, high, span, span * tick


names, toggles, high, span, seconds = net_activity(vcd, scope)
os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "activity.tsv"), "w") as handle:
    for code, labels in names.items():
        for label in labels:
            handle.write(f"{label}\t{toggles[code] / seconds:.6g}\t{high[code] / span:.4f}\n")
print(f"shift_ir {level}: {sum(len(labels) for labels in names.values())} one-bit nets over {1e9 * seconds:.0f} ns of the VCD")

# Take the partition's shift power for each partition instance at the top
partition_watts = 0.0
partition_drops = {}
if level == "firn_ddm":
    partition_out = os.path.join(args.out, "dematch_partition")
    try:
        with open(os.path.join(partition_out, "power.tsv")) as handle:
            partition_watts = sum(float(line.split("\t")[1]) for line in handle if line.strip())
        with open(os.path.join(partition_out, "drop.tsv")) as handle:
            partition_drops = {row[0]: float(row[1]) for row in csv.reader(handle, delimiter="\t")}
    except (OSError, ValueError, IndexError):
        stop("the partition's shift IR results are missing, run the partition first")
    print(f"shift_ir {level}: each partition instance at {1e3 * partition_watts:.3f} mW before scaling")

# Write the session's inputs
os.makedirs(out, exist_ok=True)
for name in ("done", "drop.tsv"):
    if os.path.exists(os.path.join(out, name)):
        os.remove(os.path.join(out, name))
bump_points = {}
for net, points in config.get("power", {}).get("sources", {}).items():
    bump_points[net] = [tcl_list(point) for point in points]
if level == "firn_ddm" and sorted(bump_points) != ["VDD", "VSS"]:
    stop(f"{args.config or 'signoff/firn_ddm.toml'} has no bump feed points for VDD and VSS")
with open(os.path.join(out, "inputs.tcl"), "w") as handle:
    handle.write(f"set database {database}\n")
    handle.write(f"set spef {{{spef}}}\n")
    handle.write(f"set vcd {vcd}\n")
    handle.write(f"set scope {{{scope}}}\n")
    handle.write(f"set macro_views {tcl_list(MACRO_VIEWS[level])}\n")
    handle.write(f"set macro_watts {tcl_list(f'{name} {watts}' for name, watts in macro_watts.items())}\n")
    handle.write(f"set partition_watts {partition_watts}\n")
    handle.write(f"set layer_ohms {tcl_list(f'{layer} {ohms}' for layer, ohms in LAYER_OHMS)}\n")
    handle.write(f"set supply_volts {SUPPLY_VOLTS}\n")
    handle.write("set bump_pad 16.0\n")
    handle.write("set bump_points [dict create")
    for net, points in bump_points.items():
        handle.write(f" {net} {tcl_list(points)}")
    handle.write("]\n")

# Run the power and grid analysis
environment = dict(os.environ, CHECK_LEVEL=level, OUT=out, POWER_SCALE=str(args.scale))
command = ["openroad", "-no_splash", "-threads", "2", "-exit", "scripts/checks/shift_ir.tcl"]
with open(os.path.join(out, "openroad.log"), "w") as log:
    process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        if line.startswith(("shift_ir", "Annotated")) or "Percentage drop" in line or "Worstcase IR drop" in line:
            print(line.rstrip())
    status = process.wait()
if status != 0 or not os.path.exists(os.path.join(out, "done")):
    stop(f"the OpenROAD session ended with status {status}, see {out}/openroad.log")

# Find the worst node of each rail
drops = {}
for net in ("VDD", "VSS"):
    worst = None
    with open(os.path.join(out, f"{net}.voltage.csv")) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Layer"], row["X location"], row["Y location"])
    if worst is None:
        stop(f"{net}.voltage.csv holds no node")
    drops[net] = 100.0 * worst[0] / SUPPLY_VOLTS
    print(f"shift_ir {level}: {net} worst drop {1e3 * worst[0]:.2f} mV, {drops[net]:.3f}% "
          f"at {worst[1]} ({worst[2]}, {worst[3]}, {worst[4]} um)")
with open(os.path.join(out, "drop.tsv"), "w") as handle:
    for net, percent in drops.items():
        handle.write(f"{net}\t{percent:.4f}\n")

# Judge each rail against the level's share, and the slice against its total
failures = 0
print(f"\n{'rail':6} {'figure':34} {'drop %':>8} {'limit %':>8}")
for net, percent in drops.items():
    rows = [(f"{level}, power x {args.scale}", percent, limit)]
    if level == "firn_ddm":
        total = percent + partition_drops.get(net, float("nan"))
        rows.append(("slice, top + partition", total, args.slice_limit))
    for label, figure, bound in rows:
        ok = figure <= bound
        failures += not ok
        print(f"{net:6} {label:34} {figure:8.3f} {bound:8.2f}  {'pass' if ok else 'FAIL'}")
print(f"shift_ir {level}: {time.time() - started:.0f} s")
if failures:
    print(f"shift_ir {level}: FAIL ({failures})")
    sys.exit(1)
print(f"shift_ir {level}: PASS")
