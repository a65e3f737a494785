#!/usr/bin/env python3
import csv
import sys

from png_picture import write_png

voltage_file, supply, nominal, picture = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
cell_um = 2.0

points = []
with open(voltage_file) as source:
    for row in csv.DictReader(source):
        drop = abs(nominal - float(row['Voltage'])) if supply == 'power' else float(row['Voltage'])
        points.append((float(row['X location']), float(row['Y location']), drop))
if not points:
    sys.exit(f'{voltage_file}: no voltage points')

# worst drop in each cell of a grid
width = int(max(x for x, _, _ in points) / cell_um) + 1
height = int(max(y for _, y, _ in points) / cell_um) + 1
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, row = int(x / cell_um), int(y / cell_um)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop
worst = max(drop for _, _, drop in points)

# blue at no drop to red at the worst, black where no cell lies
def colour(drop):
    if drop is None:
        return (0, 0, 0)
    share = drop / worst if worst > 0 else 0.0
    return (int(255 * share), int(255 * (1.0 - abs(2.0 * share - 1.0))), int(255 * (1.0 - share)))

write_png(picture, [[colour(drop) for drop in row] for row in reversed(grid)], 2)
print(f'{picture}: {len(points)} points, worst drop {1000.0 * worst:.2f} mV in cells of {cell_um:.0f} um')
