#!/usr/bin/env python3
"""Separation of the shift groups' clock edges at their flops."""
import argparse
import sys

from sessions import Missing, fail_missing, group_of, read_clock_pins, read_summary

GROUPS = ["top", "u_partition0", "u_partition1", "u_partition2", "u_partition3"]
RING_CLOCK = "test_clk"

parser = argparse.ArgumentParser()
parser.add_argument("--sessions", default="build/checks/flat/firn_ddm")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--offset", type=float, default=2000.0, help="nominal offset between adjacent groups, ps")
parser.add_argument("--min-separation", type=float, default=1600.0, help="least separation, ps")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

failures = 0
ideal = False
print(f"group_separation: shift mode, from {args.sessions}")
for corner in args.corners:
    try:
        ideal |= bool(read_summary(args.sessions, corner, "shift")["ideal"])
        pins = read_clock_pins(args.sessions, corner, "shift")
    except (Missing, OSError, ValueError) as error:
        fail_missing("group_separation", error)

    # Collect each group's latency, counted from its phase's nominal edge
    early = {group: [] for group in GROUPS}
    late = {group: [] for group in GROUPS}
    stray = []
    for pin, cell, clocks, first, last in pins:
        group = group_of(pin, "firn_ddm")
        index = GROUPS.index(group)
        if group == "top" and clocks == [RING_CLOCK]:
            continue
        if clocks != [f"shift_clk{index}"] or first is None or last is None:
            stray.append((pin, clocks))
            continue
        early[group].append((first - index * args.offset, pin))
        late[group].append((last - index * args.offset, pin))

    print(f"\n{corner}: latency from each phase's nominal edge (ps)")
    print(f"{'group':4} {'flops':18} {'pins':>6} {'earliest':>9} {'latest':>9}")
    for index, group in enumerate(GROUPS):
        if not early[group]:
            fail_missing("group_separation", f"no flop of group {index} ({group}) on shift_clk{index} at {corner}")
        print(f"{index:4} {group:18} {len(early[group]):6} {min(early[group])[0]:9.1f} {max(late[group])[0]:9.1f}")

    # Judge each adjacent pair, and group 4 against the next rotation's group 0
    print(f"{'pair':6} {'separation ps':>14} {'limit':>6}")
    for index, group in enumerate(GROUPS):
        following = GROUPS[(index + 1) % len(GROUPS)]
        separation = args.offset + min(early[following])[0] - max(late[group])[0]
        ok = separation >= args.min_separation
        failures += not ok
        print(f"{index}-{(index + 1) % len(GROUPS)}    {separation:14.1f} {args.min_separation:6.0f}  "
              f"{'pass' if ok else 'FAIL'}  latest {max(late[group])[1]}, earliest {min(early[following])[1]}")
    if stray:
        failures += 1
        pin, clocks = stray[0]
        print(f"FAIL {len(stray)} clock pins do not carry their own group's phase alone, "
              f"first {pin} ({','.join(clocks) or 'no clock'})")

if ideal:
    print("group_separation: FAIL the sessions ran with ideal clocks, which is a development run only")
    failures += 1
if failures:
    print(f"group_separation: FAIL ({failures})")
    raise SystemExit(1)
print("group_separation: PASS")
