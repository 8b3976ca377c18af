#!/usr/bin/env python3
"""Picture of the global router's congestion report over the macros.

usage: congestion_map.py LAYOUT.def CONGESTION.rpt PICTURE.png [--scale PIXELS_PER_UM]

Macros are grey, every gcell edge over capacity is drawn in orange, or in red
where it is two or more tracks short. Standard library only.
"""

import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("report")
parser.add_argument("picture")
parser.add_argument("--scale", type=float, default=4.0)
parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef")
args = parser.parse_args()

text = open(args.layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit("congestion_map: no DIEAREA in " + args.layout)
die_width = int(die.group(3)) / units
die_height = int(die.group(4)) / units

lef = open(args.lef).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
macro_width, macro_height = float(size.group(1)), float(size.group(2))
macros = []
for x, y, orient in re.findall(r"- \S+ fakeram_256x64 .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.S):
    width, height = (macro_height, macro_width) if orient in ("E", "W", "FE", "FW") else (macro_width, macro_height)
    macros.append((int(x) / units, int(y) / units, width, height))
if not macros:
    sys.exit("congestion_map: no macros in " + args.layout)

report = open(args.report).read()
entries = re.findall(r"violation type: \w+ congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ "
                     r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
if report.count("violation type:") != len(entries):
    sys.exit("congestion_map: %d of %d report entries unread" % (report.count("violation type:") - len(entries),
                                                               report.count("violation type:")))

scale = args.scale
width = int(die_width * scale) + 1
height = int(die_height * scale) + 1
white, grey, outline, orange, red = (255, 255, 255), (170, 170, 170), (0, 0, 0), (255, 150, 0), (220, 0, 0)
pixels = [[white] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour


for x, y, w, h in macros:
    fill(x, y, x + w, y + h, grey)
overflow = 0
for congestion, x0, y0, x1, y1 in entries:
    overflow += int(congestion)
    fill(float(x0), float(y0), float(x1), float(y1), red if int(congestion) >= 2 else orange)
for column in range(width):
    pixels[0][column] = pixels[height - 1][column] = outline
for line in pixels:
    line[0] = line[width - 1] = outline

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.picture, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print("congestion_map: %d gcell edges over capacity, %d tracks short, %d macros, %s" %
      (len(entries), overflow, len(macros), args.picture))
