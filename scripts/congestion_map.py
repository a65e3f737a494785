#!/usr/bin/env python3
import csv
import sys

from png_picture import write_png

congestion_file, picture = sys.argv[1], sys.argv[2]
cell_um = 1.0

gcells = []
macros = []
with open(congestion_file) as source:
    for row in csv.DictReader(source):
        box = (float(row['x']), float(row['y']), float(row['width']), float(row['height']))
        if row['kind'] == 'gcell':
            gcells.append(box + (float(row['use']), float(row['fullest'])))
        else:
            macros.append(box)
if not gcells:
    sys.exit(f'{congestion_file}: no gcells')

width = int(max(x + w for x, _, w, _, _, _ in gcells) / cell_um) + 1
height = int(max(y + h for _, y, _, h, _, _ in gcells) / cell_um) + 1
grid = [[0.0] * width for _ in range(height)]
for x, y, w, h, use, fullest in gcells:
    if fullest > 1.0:
        use = 2.0
    for row in range(int(y / cell_um), min(height, int((y + h) / cell_um) + 1)):
        for column in range(int(x / cell_um), min(width, int((x + w) / cell_um) + 1)):
            grid[row][column] = max(grid[row][column], use)

# share of the signal layers' tracks in use, blue at none through green to red at all of them,
# magenta where one layer is over its capacity, macro edges in white
def colour(use):
    share = min(use, 1.0)
    if use > 1.0:
        return (255, 0, 255)
    return (int(255 * share), int(255 * (1.0 - abs(2.0 * share - 1.0))), int(255 * (1.0 - share)))

pixels = [[colour(use) for use in row] for row in grid]
for x, y, w, h in macros:
    left, right = int(x / cell_um), min(width - 1, int((x + w) / cell_um))
    bottom, top = int(y / cell_um), min(height - 1, int((y + h) / cell_um))
    for column in range(left, right + 1):
        pixels[bottom][column] = pixels[top][column] = (255, 255, 255)
    for row in range(bottom, top + 1):
        pixels[row][left] = pixels[row][right] = (255, 255, 255)

write_png(picture, list(reversed(pixels)), 2)
over = sum(1 for *_, fullest in gcells if fullest > 1.0)
print(f'{picture}: {len(gcells)} gcells, highest use of all layers {100.0 * max(gcell[4] for gcell in gcells):.0f}%, '
      f'{over} with a layer over capacity')
