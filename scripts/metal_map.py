#!/usr/bin/env python3
import argparse
import os
import sys

from png_picture import write_png

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from def_reader import is_physical, read_def, statements  # noqa: E402
from metal_layers import paths  # noqa: E402

parser = argparse.ArgumentParser(description="Map of a metal change: its spare cells and rerouted wires")
parser.add_argument("def_file")
parser.add_argument("picture")
parser.add_argument("--cells", required=True, help="spare cells that the change uses")
parser.add_argument("--nets", required=True, help="nets that the change routed again")
parser.add_argument("--square", type=float, default=0.25, help="um a square")
parser.add_argument("--margin", type=float, default=12, help="um around the change")
args = parser.parse_args()

used = {line.split("\t")[1] for line in open(args.cells) if "\t" in line and not line.startswith(("#", "cell\t"))}
touched = set(open(args.nets).read().split())
design = read_def(args.def_file)

# wire segments of the rerouted nets, by layer
colours = {"M1": (120, 120, 255), "M2": (60, 160, 255), "M3": (60, 230, 230), "M4": (250, 250, 250)}
segments = []
for statement in statements(args.def_file, "NETS"):
    name = statement.split()[1]
    if name not in touched:
        continue
    for layer, coordinates, _, _ in paths(statement):
        points = [(int(x), int(y)) for x, y in coordinates]
        segments.extend((layer, start, end) for start, end in zip(points, points[1:]))
if not segments:
    sys.exit(f"no wires of the rerouted nets in {args.def_file}")

places = [design["components"][name][1:3] for name in used]
xs = [point[0] for segment in segments for point in segment[1:]] + [place[0] for place in places]
ys = [point[1] for segment in segments for point in segment[1:]] + [place[1] for place in places]
margin = args.margin * 1000
left, right = min(xs) - margin, max(xs) + margin
bottom, top = min(ys) - margin, max(ys) + margin
width = int((right - left) / 1000 / args.square) + 1
height = int((top - bottom) / 1000 / args.square) + 1


def square(x, y):
    return height - 1 - int((y - bottom) / 1000 / args.square), int((x - left) / 1000 / args.square)


# dark grey standard cells, red unused spare cells, yellow used ones, and the wires drawn over
# them in blue (M2), cyan (M3) and white (M4)
rows = [[(0, 0, 0)] * width for _ in range(height)]
for name, (master, x, y, _, _) in design["components"].items():
    if is_physical(master) or not (left <= x <= right and bottom <= y <= top):
        continue
    colour = (250, 210, 40) if name in used else (200, 40, 40) if name.startswith("spare_") else (70, 70, 70)
    size = int((1.6 if name.startswith("spare_") else 0.4) / args.square)
    row, column = square(x, y)
    for down in range(size):
        for across in range(size):
            if 0 <= row - down < height and 0 <= column + across < width:
                rows[row - down][column + across] = colour
for layer, start, end in sorted(segments, key=lambda segment: segment[0]):
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1])) // int(args.square * 500) + 1
    for step in range(steps + 1):
        row, column = square(start[0] + (end[0] - start[0]) * step // steps, start[1] + (end[1] - start[1]) * step // steps)
        if 0 <= row < height and 0 <= column < width:
            rows[row][column] = colours.get(layer, (255, 0, 255))

write_png(args.picture, rows, 2)
print(f"metal map {args.picture}: {width} x {height} squares of {args.square} um, {len(used)} spare cells used, "
      f"{len(segments)} wire segments of {len(touched)} nets")
