#!/usr/bin/env python3
"""Map of the detailed router's markers over the cells' density, for a window of a level.

Each pixel stands for a square bin. Grey gives the bin's cell area (white empty, black full),
red dots the router's markers (one or more in the bin, brighter with more). The picture is
written as PNG through ImageMagick's 'magick'.

usage: marker_map.py MARKERS CELLS X0 Y0 X1 Y1 BIN_UM OUT.png
  MARKERS  the router's report (lines 'bbox = (x1, y1) - (x2, y2) on Layer L')
  CELLS    lines 'x y area' in um (flow/cell_positions.tcl)
"""
import collections
import re
import subprocess
import sys


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    markers, cells, x0, y0, x1, y1, size, out = sys.argv[1:]
    x0, y0, x1, y1, size = map(float, (x0, y0, x1, y1, size))
    columns = int((x1 - x0) / size)
    rows = int((y1 - y0) / size)
    area = collections.Counter()
    count = collections.Counter()
    box = re.compile(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)")
    seen = 0
    with open(markers) as handle:
        for line in handle:
            match = box.search(line)
            if not match:
                continue
            seen += 1
            xa, ya, xb, yb = map(float, match.groups())
            column = int(((xa + xb) / 2 - x0) // size)
            row = int(((ya + yb) / 2 - y0) // size)
            if 0 <= column < columns and 0 <= row < rows:
                count[column, row] += 1
    if not seen:
        sys.exit(f"no markers read from {markers}")
    with open(cells) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{cells}:{number}: expected 'x y area'")
            x, y, cell_area = map(float, fields)
            column = int((x - x0) // size)
            row = int((y - y0) // size)
            if 0 <= column < columns and 0 <= row < rows:
                area[column, row] += cell_area
    most = max(count.values(), default=1)
    pixels = bytearray()
    for row in reversed(range(rows)):
        for column in range(columns):
            density = min(1.0, area[column, row] / (size * size))
            grey = int(255 * (1.0 - density))
            markers_here = count[column, row]
            if markers_here:
                red = 128 + int(127 * min(1.0, markers_here / most) ** 0.5)
                pixels += bytes((red, 0, 0))
            else:
                pixels += bytes((grey, grey, grey))
    header = f"P6 {columns} {rows} 255\n".encode()
    subprocess.run(["magick", "ppm:-", "-scale", "400%", out], input=header + bytes(pixels), check=True)
    print(f"{out}: {columns} x {rows} bins of {size} um, {sum(count.values())} of {seen} markers in the window")


if __name__ == "__main__":
    main()
