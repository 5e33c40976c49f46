# Global-route congestion map of the slice

import struct
import sys
import zlib

import odb

HORIZONTAL = ["M2", "M4"]
VERTICAL = ["M3", "M5"]
SCALE = 3
GAP = 12

# Read the gcell grid that the global router saved
# Its usage counts blocked tracks as used. Over the SRAMs only M5 is counted,
# because the macros block M2 to M4.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
grid = block.getGCellGrid()
if grid is None or not grid.getGridX():
    sys.exit(f"grt_map: {sys.argv[1]} holds no gcell grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
columns = len(grid_x)
rows = len(grid_y)

# Mark the gcells under the SRAMs
macro_boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macro_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def under_macro(i, j):
    x = grid_x[i] + 1
    y = grid_y[j] + 1
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in macro_boxes)


# Sum usage over capacity for each direction
def ratio(layers, i, j):
    capacity = 0.0
    usage = 0.0
    for name in layers:
        layer = tech.findLayer(name)
        capacity += grid.getCapacity(layer, i, j)
        usage += grid.getUsage(layer, i, j)
    return usage / capacity if capacity else None


maps = {"horizontal": [], "vertical": []}
for j in range(rows):
    for direction in maps:
        maps[direction].append([])
    for i in range(columns):
        covered = under_macro(i, j)
        maps["horizontal"][j].append(None if covered else ratio(HORIZONTAL, i, j))
        maps["vertical"][j].append(ratio(["M5"] if covered else VERTICAL, i, j))

# Report the fullest gcells and the layers' overflow
for direction, cells in maps.items():
    values = [value for row in cells for value in row if value is not None]
    full = sum(1 for value in values if value >= 1.0)
    over = sum(1 for value in values if value > 1.0)
    print(f"grt_map: {direction}: {len(values)} gcells, {full} at or above capacity, "
          f"{over} over, worst {100 * max(values):.0f}%")
for name in HORIZONTAL + VERTICAL:
    layer = tech.findLayer(name)
    overflow = 0
    for j in range(rows):
        for i in range(columns):
            overflow += max(0, grid.getUsage(layer, i, j) - grid.getCapacity(layer, i, j))
    print(f"grt_map: {name} overflow {overflow:.0f}")


# Colour a ratio: white to yellow to red at capacity, purple above, grey where no routing
def colour(value):
    if value is None:
        return (200, 200, 200)
    if value > 1.0:
        return (120, 0, 140)
    if value < 0.5:
        level = value / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (value - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


# Draw both maps side by side, north up
width = 2 * columns * SCALE + GAP
height = rows * SCALE
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for panel, direction in enumerate(["horizontal", "vertical"]):
    offset = panel * (columns * SCALE + GAP)
    for j in range(rows):
        for i in range(columns):
            rgb = colour(maps[direction][j][i])
            for dy in range(SCALE):
                line = pixels[height - 1 - (j * SCALE + dy)]
                for dx in range(SCALE):
                    line[offset + i * SCALE + dx] = rgb

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"grt_map: {sys.argv[2]} {width} x {height}")
