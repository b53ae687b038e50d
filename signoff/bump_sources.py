# Bump feed points for the top's IR check

import argparse
import re
import sys

import odb

MARKER = "# Bump feed points, written by signoff/bump_sources.py from the top's layout"
POINT = r'  \["\w+", -?[0-9.]+, -?[0-9.]+\],'

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("toml_file")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--check", action="store_true", help="compare the table with the layout and write nothing")
args = parser.parse_args()

# Find the generated table, and stop on any line inside it that this script did not write
with open(args.toml_file) as source:
    text = source.read().split("\n")
start = len(text)
end = len(text)
if MARKER in text:
    start = text.index(MARKER)
    index = start + 1
    expected = ["[power]", "sources.VDD = [", None, "]", "sources.VSS = [", None, "]"]
    for line in expected:
        if line is None:
            while index < len(text) and re.fullmatch(POINT, text[index]):
                index += 1
            continue
        if index >= len(text) or text[index] != line:
            found = text[index] if index < len(text) else "the end of the file"
            sys.exit(f"{args.toml_file}:{index + 1}: found {found!r} where the generated table has {line!r}; "
                     "move other lines ahead of the marker")
        index += 1
    end = index
table = text[start:end]

# Read the top's layout
database = odb.dbDatabase.create()
odb.read_db(database, args.odb_file)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"die {die.xMax() / units:.2f} x {die.yMax() / units:.2f} um, bumps every {args.pitch} um")

# Collect the supply straps on the bump layer
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"no net {name} in {args.odb_file}")
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != args.layer:
                continue
            straps[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    print(f"{name}: {len(straps[name])} straps on {args.layer}")

# Center the bump grid on the outline with as many bumps as its pads fit in each direction, and
# place a point on every strap under each pad. Anchored at half a pitch from the origin, the grid
# left T11's 321 um die without an east column, and the sign SRAMs there read 2.08% of drop.
points = {"VDD": [], "VSS": []}
half_pad = args.pad / 2 * units
pitch = args.pitch * units
columns = int((die.xMax() - 2 * half_pad) // pitch) + 1
rows = int((die.yMax() - 2 * half_pad) // pitch) + 1
print(f"{columns} x {rows} bumps")
for row in range(rows):
    y = (die.yMax() - (rows - 1) * pitch) / 2 + row * pitch
    for column in range(columns):
        x = (die.xMax() - (columns - 1) * pitch) / 2 + column * pitch
        name = "VDD" if (row + column) % 2 == 0 else "VSS"
        found = 0
        for x0, y0, x1, y1 in straps[name]:
            left = max(x0, x - half_pad)
            right = min(x1, x + half_pad)
            bottom = max(y0, y - half_pad)
            top = min(y1, y + half_pad)
            if left < right and bottom < top:
                points[name].append(((left + right) / 2 / units, (bottom + top) / 2 / units))
                found += 1
        if found == 0:
            sys.exit(f"no {name} strap on {args.layer} under the bump at ({x / units:.1f}, {y / units:.1f}) um")

lines = [MARKER, "[power]"]
for name, where in points.items():
    lines.append(f"sources.{name} = [")
    lines += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in where]
    lines.append("]")
    print(f"{name}: {len(where)} feed points")

# Compare only, so that a sign-off run never starts with feed points of another layout
if args.check:
    if table != lines:
        sys.exit(f"{args.toml_file}: the bump feed points do not match {args.odb_file}; run signoff/bump_sources.py again")
    print(f"{args.toml_file}: the bump feed points match {args.odb_file}")
    sys.exit(0)

# Write the new table in place of the old one, and keep every other line
if start == len(text):
    while text and text[-1] == "":
        text.pop()
    text += ["", *lines, ""]
else:
    text[start:end] = lines
with open(args.toml_file, "w") as target:
    target.write("\n".join(text))
print(f"wrote {args.toml_file}")
