"""Results of the flat timing sessions."""
import csv
import os
import re
import sys

PARTITION = re.compile(r"^(u_partition[0-3])/")


class Missing(Exception):
    pass


def session_folder(root, corner, mode):
    folder = os.path.join(root, f"{corner}_{mode}")
    if not os.path.exists(os.path.join(folder, "done")):
        raise Missing(f"no finished session in {folder}")
    return folder


def read_summary(root, corner, mode):
    values = {}
    with open(os.path.join(session_folder(root, corner, mode), "timing.tsv")) as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t")
            values[key] = float(value)
    for key in ("ideal", "setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key not in values:
            raise Missing(f"{root}/{corner}_{mode}/timing.tsv has no {key}")
    return values


def group_of(pin, level):
    """Name the part of the slice that a pin lies in: top, a partition instance, or the partition alone."""
    if level == "dematch_partition":
        return "dematch_partition"
    found = PARTITION.match(pin)
    return found.group(1) if found else "top"


def read_clock_pins(root, corner, mode):
    """Return (pin, cell, clocks, early ps, late ps) for every register and SRAM clock pin."""
    rows = []
    with open(os.path.join(session_folder(root, corner, mode), "clock_pins.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            early = float(row["early_ps"]) if row["early_ps"] else None
            late = float(row["late_ps"]) if row["late_ps"] else None
            clocks = [name for name in row["clocks"].split(",") if name]
            rows.append((row["pin"], row["cell"], clocks, early, late))
    if not rows:
        raise Missing(f"{root}/{corner}_{mode}/clock_pins.tsv lists no pin")
    return rows


def fail_missing(check, error):
    print(f"{check}: FAIL {error}")
    sys.exit(2)
