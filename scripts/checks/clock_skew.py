#!/usr/bin/env python3
"""Clock skew and insertion delay per level and across the hierarchy."""
import argparse
import sys

from sessions import Missing, fail_missing, group_of, read_clock_pins, read_summary

parser = argparse.ArgumentParser()
parser.add_argument("--level", default="firn_ddm", choices=["firn_ddm", "dematch_partition"])
parser.add_argument("--sessions", help="folder of the flat sessions, build/checks/flat/LEVEL by default")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--clock", default="clk")
parser.add_argument("--partition-limit", type=float, default=80.0, help="skew within a partition, ps")
parser.add_argument("--slice-limit", type=float, default=100.0, help="skew across the hierarchy, ps")
args = parser.parse_args()
sessions = args.sessions or f"build/checks/flat/{args.level}"
sys.stdout.reconfigure(line_buffering=True)

failures = 0
ideal = False
print(f"clock_skew: {args.clock} in func mode, from {sessions}")
for corner in args.corners:
    try:
        ideal |= bool(read_summary(sessions, corner, "func")["ideal"])
        pins = read_clock_pins(sessions, corner, "func")
    except (Missing, OSError, ValueError) as error:
        fail_missing("clock_skew", error)

    # Take each pin's latency midway between its early and late arrival
    groups = {}
    others = 0
    unclocked = []
    for pin, cell, clocks, early, late in pins:
        if args.clock not in clocks:
            if clocks:
                others += 1
            else:
                unclocked.append(pin)
            continue
        if early is None or late is None:
            unclocked.append(pin)
            continue
        latency = (early + late) / 2
        groups.setdefault(group_of(pin, args.level), []).append((latency, early, late, pin))
    if not groups:
        fail_missing("clock_skew", f"no clock pin of {args.clock} at {corner}")

    # Judge the spread inside each part and over the whole
    print(f"\n{corner}: {sum(len(rows) for rows in groups.values())} clock pins on {args.clock}, "
          f"{others} on other clocks left out")
    print(f"{'part':18} {'pins':>6} {'insertion ps':>16} {'skew ps':>8} {'limit':>6}")
    every = []
    for group in sorted(groups):
        rows = sorted(groups[group])
        every += rows
        limit = args.partition_limit if group.startswith(("u_partition", "dematch_partition")) else args.slice_limit
        spread = rows[-1][0] - rows[0][0]
        ok = spread <= limit
        failures += not ok
        print(f"{group:18} {len(rows):6} {rows[0][0]:7.1f} to {rows[-1][0]:5.1f} {spread:8.1f} {limit:6.0f}  "
              f"{'pass' if ok else 'FAIL'}")
    if args.level == "firn_ddm":
        every.sort()
        spread = every[-1][0] - every[0][0]
        ok = spread <= args.slice_limit
        failures += not ok
        print(f"{'slice':18} {len(every):6} {every[0][0]:7.1f} to {every[-1][0]:5.1f} {spread:8.1f} "
              f"{args.slice_limit:6.0f}  {'pass' if ok else 'FAIL'}")
        print(f"  earliest {every[0][3]}, latest {every[-1][3]}")
    else:
        rows = sorted(groups["dematch_partition"])
        print(f"  earliest {rows[0][3]}, latest {rows[-1][3]}")
    if unclocked:
        failures += 1
        print(f"FAIL {len(unclocked)} clock pins have no {args.clock} arrival, first {unclocked[0]}")

if ideal:
    print("clock_skew: FAIL the sessions ran with ideal clocks, which is a development run only")
    failures += 1
if failures:
    print(f"clock_skew: FAIL ({failures})")
    raise SystemExit(1)
print("clock_skew: PASS")
