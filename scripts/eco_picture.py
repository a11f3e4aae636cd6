#!/usr/bin/env python3
"""Picture of an engineering change, drawn from the start and final DEF files.

usage: eco_picture.py START_DEF FINAL_DEF PREFIX OUT_PNG SCALE_UM LEF...

Cells of the start that stay are grey, cells that the change removed blue, the patch's cells
(named PREFIX_*) red and the cells that later repair added orange, in the window that holds the
changed cells with 20 um around it, at SCALE_UM a pixel; SRAMs are dark grey. Fill and decap
cells, and cells whose master none of the LEF files has, are left out.
"""
import re
import struct
import sys
import zlib

import numpy


def components(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes or re.match(r"sg13g2_(fill|decap)_", master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, int(x) / units, int(y) / units, width, height)
    return cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    start_def, final_def, prefix, out = sys.argv[1:5]
    scale = float(sys.argv[5])
    lefs = sys.argv[6:]
    sizes = lef_sizes(lefs)
    start = components(start_def, sizes)
    final = components(final_def, sizes)
    removed = {n: c for n, c in start.items() if n not in final}
    patch = {n: c for n, c in final.items() if n.startswith(prefix + "_")}
    repair = {n: c for n, c in final.items() if n not in start and n not in patch}
    if not patch:
        sys.exit(f"FAIL  no cell named {prefix}_* in {final_def}")
    changed = list(removed.values()) + list(patch.values()) + list(repair.values())
    x0 = min(c[1] for c in changed) - 20
    y0 = min(c[2] for c in changed) - 20
    x1 = max(c[1] + c[3] for c in changed) + 20
    y1 = max(c[2] + c[4] for c in changed) + 20
    width, height = int((x1 - x0) / scale) + 1, int((y1 - y0) / scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def draw(cell, colour):
        _, x, y, w, h = cell
        a, b = int((x - x0) / scale), int((y - y0) / scale)
        c, d = int((x + w - x0) / scale), int((y + h - y0) / scale)
        a, b, c, d = max(a, 0), max(b, 0), min(c, width - 1), min(d, height - 1)
        if a <= c and b <= d:
            image[b:d + 1, a:c + 1] = colour

    for name, cell in final.items():
        if name in start:
            draw(cell, (70, 70, 70) if cell[0].startswith("RM_") else (120, 120, 120))
    for cell in removed.values():
        draw(cell, (40, 90, 255))
    for cell in repair.values():
        draw(cell, (255, 160, 0))
    for cell in patch.values():
        draw(cell, (255, 40, 40))
    write_png(out, image)
    print(f"{out}: window {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um, {len(patch)} patch cells, "
          f"{len(repair)} repair cells, {len(removed)} removed")


if __name__ == "__main__":
    main()
