#!/usr/bin/env python3
"""Pins of a finished level by group: edge, layer and span along the edge.

Reads the PINS section of a DEF and prints one line a pin group, for the
integration notes (Dunlin-FEC integration notes, Pins and budgets). Spans
are in um, of the pins' origins, from the west end of the north and south edges and from the south
end of the west and east edges. A pin that lies on no edge, or a line of the
PINS section that cannot be read, is an error.

    python3 scripts/pin_spans.py build/dunlin_fec/results/asap7/dunlin_fec/base/6_final.def
"""
import re
import sys
from collections import defaultdict

GROUPS = [
    ("clk", r"clk$"),
    ("rst_n", r"rst_n$"),
    ("client_ready", r"client_ready$"),
    ("client_*", r"client_"),
    ("coded_*", r"coded_"),
    ("pass_in", r"pass_in"),
    ("pass_out", r"pass_out"),
    ("status_*", r"status_"),
    ("scan_en", r"scan_en$"),
    ("scan_in, scan_out", r"scan_(in|out)"),
]


def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
    if not pins:
        sys.exit("pin_spans: no PINS section")
    spans = defaultdict(list)
    for entry in pins.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            sys.exit(f"pin_spans: unread pin {name}")
        x, y = int(place.group(2)), int(place.group(3))
        distances = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}
        edge = min(distances, key=distances.get)
        if distances[edge] > units:
            sys.exit(f"pin_spans: {name} at ({x}, {y}) lies on no edge")
        along = x if edge in ("north", "south") else y
        group = group_of(name)
        if group is None:
            sys.exit(f"pin_spans: {name} is in no group")
        spans[(group, edge, layer.group(1))].append(along / units)
    print(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")
    for (group, edge, layer), values in sorted(spans.items(), key=lambda item: [g for g, _ in GROUPS].index(item[0][0])):
        low, high = min(values), max(values)
        span = f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"
        print(f"{group:18s} {len(values):4d} pins  {edge:5s} {layer:3s} {span}")


if __name__ == "__main__":
    main()
