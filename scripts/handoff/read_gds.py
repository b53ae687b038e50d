#!/usr/bin/env python3
"""Hand-off readback of the layout"""
import re
import sys

import klayout.db as db

level, folder = sys.argv[1:3]
gds = f"{folder}/{level}.gds"
failures = []

# Read the layout
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"handoff {level}: FAIL {gds} cannot be read: {error}")
    sys.exit(1)
print(f"handoff {level}: read {gds}, {layout.cells()} cells")

# Check the top cell and its outline against the abstract's size
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    failures.append(f"top cells {tops}, expected only {level}")
else:
    box = layout.top_cell().dbbox()
    with open(f"{folder}/{level}.lef") as lef:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
    if not size:
        failures.append(f"{level}.lef gives no SIZE")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > layout.dbu:
            failures.append(f"outline {box} differs from the abstract's {width} by {height} um")
        print(f"handoff {level}: outline {box.width()} by {box.height()} um, as in {level}.lef")

# Check that every cell has shapes, except the SRAMs, which the kit gives without layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell()]
for name in empty:
    if not name.startswith("fake"):
        failures.append(f"cell {name} has no layout")
print(f"handoff {level}: cells without layout: {' '.join(sorted(empty)) or 'none'}")

# Check that every master of the netlist has a cell in the layout
with open(f"{folder}/{level}.v") as netlist:
    masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist.read(), re.M)) - {"module"}
missing = sorted(name for name in masters if layout.cell(name) is None)
if missing:
    failures.append(f"no layout cell for {' '.join(missing)}")
print(f"handoff {level}: {len(masters)} masters of {level}.v found in the layout")

for failure in failures:
    print(f"handoff {level}: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"handoff {level}: layout read back")
