#!/usr/bin/env python3
"""Global-route usage of the top by layer and floorplan region."""
import csv
import sys
from pathlib import Path

folder = Path(sys.argv[1])
outlines = {row["name"]: [float(row[k]) for k in ("x0", "y0", "x1", "y1")]
            for row in csv.DictReader(open(folder / "outlines.csv"))}
die = outlines.pop("die")
parts = {name.replace("u_", ""): box for name, box in outlines.items()}
south = min(box[1] for box in parts.values())
north = max(box[3] for box in parts.values())
west = min(box[0] for box in parts.values())
east = max(box[2] for box in parts.values())


def region(x, y):
    for name, (x0, y0, x1, y1) in parts.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return "over " + name
    if y >= north:
        return "north band"
    if y < south:
        return "south band"
    if x < west:
        return "west margin"
    if x >= east:
        return "east column"
    seq = parts.get("seq")
    if seq and seq[0] <= x < seq[2] and y < seq[1]:
        return "below seq"
    return "channels"


print("Global-route usage by layer and region: gcells over 100% of capacity (share of the region's gcells)")
regions = {}
table = {}
for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
    path = folder / f"usage_{layer}.csv"
    if not path.exists():
        sys.exit(f"grt regions: missing {path}")
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for x0, y0, x1, y1, value in reader:
            name = region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
            cells = regions.setdefault(name, {})
            count, over = cells.get(layer, (0, 0))
            cells[layer] = (count + 1, over + (float(value) > 100.0))
layers = ("M2", "M3", "M4", "M5", "M6", "M7")
print(f"{'region':<14}" + "".join(f"{layer:>14}" for layer in layers))
for name in sorted(regions):
    cells = regions[name]
    line = f"{name:<14}"
    for layer in layers:
        count, over = cells.get(layer, (0, 0))
        line += f"{over:>7} ({100.0 * over / max(count, 1):4.1f}%)"
    print(line)
