#!/usr/bin/env python3
import argparse
import os
import re
import sys

from png_picture import write_png

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from def_reader import is_macro, is_physical, read_def  # noqa: E402

parser = argparse.ArgumentParser(description="Map of the spare cells over the layout")
parser.add_argument("def_file")
parser.add_argument("picture")
parser.add_argument("--lef", action="append", default=[], help="LEF with the memories' sizes")
parser.add_argument("--square", type=float, default=0.5, help="um a square")
args = parser.parse_args()

sizes = {}
for path in args.lef:
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

design = read_def(args.def_file)
left, bottom, right, top = design["die"][:4]
width = int((right - left) / 1000 / args.square) + 1
height = int((top - bottom) / 1000 / args.square) + 1


def square(x, y):
    return height - 1 - int((y - bottom) / 1000 / args.square), int((x - left) / 1000 / args.square)


# grey by the density of the design's own cells, dark green memories, red spare cells with a
# yellow mark at each cluster's centre
cells = [[0] * width for _ in range(height)]
macros = set()
spares = set()
clusters = {}
for name, (master, x, y, _, _) in design["components"].items():
    if is_macro(master):
        if master not in sizes:
            sys.exit(f"no size for {master}: give its LEF")
        size_x, size_y = sizes[master]
        for row in range(int(size_y / args.square)):
            for column in range(int(size_x / args.square)):
                macros.add(square(x + column * args.square * 1000, y + row * args.square * 1000))
    elif name.startswith("spare_"):
        spares.add(square(x, y))
        cluster = name.split("_")[1]
        clusters.setdefault(cluster, []).append((x, y))
    elif not is_physical(master):
        row, column = square(x, y)
        cells[row][column] += 1
if not clusters:
    sys.exit(f"no spare cells in {args.def_file}")

densest = max(max(row) for row in cells)
rows = []
for row_index, row in enumerate(cells):
    line = []
    for column, count in enumerate(row):
        if (row_index, column) in spares:
            line.append((230, 30, 30))
        elif (row_index, column) in macros:
            line.append((40, 90, 50))
        else:
            shade = 40 + int(150 * count / densest) if count else 0
            line.append((shade, shade, shade))
    rows.append(line)
for places in clusters.values():
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    centre_row, centre_column = square(x, y)
    for row in range(centre_row - 2, centre_row + 3):
        for column in range(centre_column - 2, centre_column + 3):
            if 0 <= row < height and 0 <= column < width and abs(row - centre_row) + abs(column - centre_column) == 2:
                rows[row][column] = (250, 220, 40)

write_png(args.picture, rows, 2)
print(f"spare map {args.picture}: {width} x {height} squares of {args.square} um, {len(clusters)} clusters, "
      f"{sum(len(places) for places in clusters.values())} spare cells")
