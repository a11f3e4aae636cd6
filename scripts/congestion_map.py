#!/usr/bin/env python3
"""PNG map of global-routing overflow, with the SRAM outlines of the DEF.

Usage: congestion_map.py CONGESTION_REPORT DEF OUT.png
Each overflowing gcell edge of the router's report is painted by its overflow (yellow to red);
SRAMs are drawn in grey outline.
"""
import re
import struct
import sys
import zlib

SCALE = 5.0  # um per pixel
SRAM_SIZES = {"RM_IHPSG13_1P_256x64": (784.48, 118.78), "RM_IHPSG13_1P_256x32": (416.64, 118.78),
              "RM_IHPSG13_2P_256x32": (702.83, 136.97)}

report, def_path, out = sys.argv[1:]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width, height = int(die[2] / SCALE) + 1, int(die[3] / SCALE) + 1
pixels = [[(0, 0, 0)] * width for _ in range(height)]

overflow = [[0] * width for _ in range(height)]
entries = open(report).read().split("violation type:")[1:]
for entry in entries:
    congestion = int(re.search(r"congestion:(\d+)", entry).group(1))
    x1, y1, x2, y2 = map(float, re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry).groups())
    for y in range(int(y1 / SCALE), int(y2 / SCALE) + 1):
        for x in range(int(x1 / SCALE), int(x2 / SCALE) + 1):
            overflow[y][x] = max(overflow[y][x], congestion)
worst = max(max(row) for row in overflow) or 1
for y in range(height):
    for x in range(width):
        if overflow[y][x]:
            level = min(1.0, overflow[y][x] / worst)
            pixels[y][x] = (255, int(230 * (1 - level)), 0)


def outline(x1, y1, x2, y2, colour):
    left, right = int(x1 / SCALE), min(width - 1, int(x2 / SCALE))
    bottom, top = int(y1 / SCALE), min(height - 1, int(y2 / SCALE))
    for x in range(left, right + 1):
        pixels[bottom][x] = pixels[top][x] = colour
    for y in range(bottom, top + 1):
        pixels[y][left] = pixels[y][right] = colour


for master, x, y, orient in re.findall(r"- \S+ (RM_IHPSG13_\w+) .*?\( (\d+) (\d+) \) (\w+)", text):
    size = next(value for key, value in SRAM_SIZES.items() if master.startswith(key))
    x0, y0 = int(x) / units, int(y) / units
    outline(x0, y0, x0 + size[0], y0 + size[1], (160, 160, 160))
outline(355.0, 355.0, die[2] - 355.0, die[3] - 355.0, (90, 90, 255))

rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in reversed(pixels))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{len(entries)} overflowing gcell edges, worst overflow {worst} tracks")
