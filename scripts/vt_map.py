#!/usr/bin/env python3
import os
import re
import sys

from png_picture import write_png

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from def_reader import is_macro, is_physical, read_def  # noqa: E402

start_def, recovered_def, picture = sys.argv[1:4]
cell_um = 1.5
flavor = re.compile(r"_ASAP7_75t_(SL|L|R)$")

start = read_def(start_def)["components"]
design = read_def(recovered_def)
left, bottom, right, top = design["die"][:4]
width = int((right - left) / 1000 / cell_um) + 1
height = int((top - bottom) / 1000 / cell_um) + 1

# cells in each square of a grid, by what the recovery did to them
counts = [[[0, 0, 0, 0] for _ in range(width)] for _ in range(height)]
for name, (master, x, y, _, _) in design["components"].items():
    after = flavor.search(master)
    if after is None or is_macro(master) or is_physical(master):
        continue
    before = flavor.search(start[name][0]).group(1)
    kind = 3 if before != after.group(1) else {"R": 0, "L": 1, "SL": 2}[after.group(1)]
    column = int((x - left) / 1000 / cell_um)
    row = height - 1 - int((y - bottom) / 1000 / cell_um)
    counts[row][column][kind] += 1

# grey where the cells are RVT, blue for LVT and red for SLVT kept, green where cells were
# swapped, black where no cell lies
shades = [(150, 150, 150), (60, 90, 230), (220, 40, 40), (40, 190, 70)]


def colour(square):
    total = sum(square)
    if not total:
        return (0, 0, 0)
    return tuple(int(sum(shade[channel] * count for shade, count in zip(shades, square)) / total) for channel in range(3))


write_png(picture, [[colour(square) for square in row] for row in counts], 3)
totals = [sum(square[kind] for row in counts for square in row) for kind in range(4)]
print(f"vt map {picture}: {width} x {height} squares of {cell_um} um; RVT {totals[0]}, LVT {totals[1]}, "
      f"SLVT {totals[2]} kept, {totals[3]} swapped")
