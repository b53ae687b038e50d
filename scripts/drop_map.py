#!/usr/bin/env python3
"""Static drop map of one level."""
import argparse
import csv
import os
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="folder with VDD.voltage.csv and VSS.voltage.csv of an IR run")
parser.add_argument("def_file", help="DEF of the same layout, read for the die area")
parser.add_argument("png_file")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--width", type=int, default=320, help="width of each rail's panel in pixels")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)


def stop(message):
    print(f"drop_map: FAIL {message}")
    sys.exit(2)


# Read the die area from the DEF header
die = None
dbu = None
with open(args.def_file, errors="replace") as handle:
    for line in handle:
        found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        units = re.match(r"\s*UNITS DISTANCE MICRONS\s+(\d+)", line)
        if units:
            dbu = int(units.group(1))
        if found and dbu:
            die = [int(value) / dbu for value in found.groups()]
            break
        if line.startswith("COMPONENTS"):
            break
if die is None:
    stop(f"no DIEAREA in {args.def_file}")
die_width = die[2] - die[0]
die_height = die[3] - die[1]
print(f"drop_map: die {die_width:.2f} x {die_height:.2f} um from {args.def_file}")

# Bin every node's drop, keeping the worst node of each pixel
step = die_width / args.width
columns = args.width
rows = int(die_height / step) + 1
maps = {}
worst = {}
for net in ("VDD", "VSS"):
    path = os.path.join(args.voltages, f"{net}.voltage.csv")
    if not os.path.exists(path):
        stop(f"missing {path}")
    grid = [[None] * columns for _ in range(rows)]
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"]) - die[0]
                y = float(row["Y location"]) - die[1]
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                stop(f"unreadable line {count + 2} in {path}")
            drop = args.supply - volts if net == "VDD" else volts
            column = min(columns - 1, max(0, int(x / step)))
            line = min(rows - 1, max(0, int(y / step)))
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
            if net not in worst or drop > worst[net][0]:
                worst[net] = (drop, row["Instance"], x, y)
            count += 1
    if not count:
        stop(f"{path} holds no node")

    # Close gaps of up to two pixels between nodes, so that only macros stay empty
    for _ in range(2):
        filled = [line[:] for line in grid]
        for line in range(rows):
            for column in range(columns):
                if grid[line][column] is not None:
                    continue
                near = [grid[line + dy][column + dx] for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))
                        if 0 <= line + dy < rows and 0 <= column + dx < columns]
                near = [drop for drop in near if drop is not None]
                if len(near) >= 2:
                    filled[line][column] = max(near)
        grid = filled
    maps[net] = grid
    drop, instance, x, y = worst[net]
    print(f"drop_map: {net} {count} nodes, worst {1e3 * drop:.2f} mV ({100 * drop / args.supply:.3f}%) "
          f"at {instance} ({x:.2f}, {y:.2f}) um")
scale = max(worst[net][0] for net in maps)
if scale <= 0:
    stop("no node shows any drop")

# Palette: 0 to 239 the drop ramp, then background, empty bin, ink and marker
RAMP = 240
BACKGROUND, EMPTY, INK, MARKER = 240, 241, 242, 243
stops = [(0.0, (20, 30, 110)), (0.3, (20, 150, 200)), (0.55, (120, 200, 90)), (0.8, (250, 210, 40)), (1.0, (200, 30, 30))]
palette = []
for index in range(RAMP):
    share = index / (RAMP - 1)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            blend = (share - low) / (high - low)
            palette.append(tuple(round(a + (b - a) * blend) for a, b in zip(low_colour, high_colour)))
            break
palette += [(255, 255, 255), (200, 200, 200), (0, 0, 0), (255, 0, 255)]

# Glyphs for the labels, five columns by seven rows
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
ZOOM = 2
margin = 8
title_height = 7 * ZOOM + 2 * margin
bar_width = 16
label_width = 6 * ZOOM * 9
width = margin + 2 * (columns + margin) + bar_width + margin + label_width
height = title_height + rows + margin
image = [[BACKGROUND] * width for _ in range(height)]


def text(left, top, string):
    for position, char in enumerate(string):
        rows_of_glyph = GLYPHS[char].split()
        for row_index, bits in enumerate(rows_of_glyph):
            for column_index, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(ZOOM):
                        for dx in range(ZOOM):
                            image[top + row_index * ZOOM + dy][left + (position * 6 + column_index) * ZOOM + dx] = INK


# Draw each rail with north up, and mark its worst node
for panel, net in enumerate(("VDD", "VSS")):
    left = margin + panel * (columns + margin)
    text(left, margin, net)
    grid = maps[net]
    for line in range(rows):
        target = image[title_height + rows - 1 - line]
        for column in range(columns):
            drop = grid[line][column]
            target[left + column] = EMPTY if drop is None else min(RAMP - 1, int(drop / scale * (RAMP - 1)))
    drop, instance, x, y = worst[net]
    centre_x = left + min(columns - 1, int(x / step))
    centre_y = title_height + rows - 1 - min(rows - 1, int(y / step))
    for offset in range(-6, 7):
        for dx, dy in ((offset, 0), (0, offset)):
            if abs(offset) > 1 and 0 <= centre_y + dy < height:
                image[centre_y + dy][centre_x + dx] = MARKER

# Draw the scale, zero at the bottom
bar_left = margin + 2 * (columns + margin)
for line in range(rows):
    colour = int((rows - 1 - line) / max(1, rows - 1) * (RAMP - 1))
    for column in range(bar_width):
        image[title_height + line][bar_left + column] = colour
text(bar_left + bar_width + 4, title_height, f"{1e3 * scale:.2f} mV")
text(bar_left + bar_width + 4, title_height + 9 * ZOOM, f"{100 * scale / args.supply:.2f}%")
text(bar_left + bar_width + 4, title_height + rows - 7 * ZOOM, "0 mV")


# Write an indexed PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in image)
header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
colours = b"".join(bytes(colour) for colour in palette)
os.makedirs(os.path.dirname(os.path.abspath(args.png_file)), exist_ok=True)
with open(args.png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"drop_map: wrote {args.png_file}, {width} x {height} pixels, {os.path.getsize(args.png_file)} bytes, "
      f"scale 0 to {1e3 * scale:.2f} mV")
