#!/usr/bin/env python3
"""Estimate the wire demand of a placed nextpnr netlist (RUDY) per tile and per unit.

Each net spreads its half-perimeter evenly over its bounding box, so a tile
collects (w + h) / (w * h) from every net whose box covers it. Nets of more
than --global-pins pins are taken to be on the global network and left
out. The figure has no unit; it compares placements of one device.
"""

import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pnr_report import write_png  # noqa: E402


def unit_of(cell):
    name = re.sub(r"\[\d+\]", "[]", cell)
    parts = name.split(".")
    return ".".join(parts[:3]) if parts[0] == "core" else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="nextpnr --write output of a placed or routed run")
    parser.add_argument("--global-pins", type=int, default=3000)
    parser.add_argument("--png", help="write the demand map as a picture")
    args = parser.parse_args()

    try:
        module = next(iter(json.loads(pathlib.Path(args.placed).read_text())["modules"].values()))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit("wire_demand: cannot read %s: %s" % (args.placed, error))

    # PLACED CELLS
    place = {}
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            place[name] = (int(match.group(1)), int(match.group(2)))
    if not place:
        sys.exit("wire_demand: no placed cells in %s" % args.placed)

    pins = collections.defaultdict(list)
    units = collections.defaultdict(set)
    for name, cell in module["cells"].items():
        if name in place:
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int):
                        pins[bit].append(place[name])
                        units[bit].add(unit_of(name))

    # DEMAND PER TILE
    columns = max(x for x, _ in place.values()) + 1
    rows = max(y for _, y in place.values()) + 1
    demand = [[0.0] * rows for _ in range(columns)]
    for spots in pins.values():
        if len(spots) < 2 or len(spots) > args.global_pins:
            continue
        x0, x1 = min(x for x, _ in spots), max(x for x, _ in spots)
        y0, y1 = min(y for _, y in spots), max(y for _, y in spots)
        width, height = x1 - x0 + 1, y1 - y0 + 1
        share = (width + height) / (width * height)
        for x in range(x0, x1 + 1):
            column = demand[x]
            for y in range(y0, y1 + 1):
                column[y] += share

    tiles = collections.defaultdict(collections.Counter)
    for name, (x, y) in place.items():
        tiles[(x, y)][unit_of(name)] += 1
    values = sorted(demand[x][y] for x, y in tiles)
    hot = values[int(0.9 * len(values))]
    print("tiles %d  mean %.1f  p90 %.1f  p99 %.1f  max %.1f"
          % (len(values), statistics.mean(values), hot, values[int(0.99 * len(values))], values[-1]))

    # DEMAND PER UNIT
    cells = collections.Counter()
    in_hot = collections.Counter()
    total = collections.defaultdict(float)
    for (x, y), counts in tiles.items():
        for unit, count in counts.items():
            cells[unit] += count
            total[unit] += count * demand[x][y]
            if demand[x][y] >= hot:
                in_hot[unit] += count
    # NETS BETWEEN UNITS
    spans = [max(x for x, _ in pins[bit]) - min(x for x, _ in pins[bit])
             + max(y for _, y in pins[bit]) - min(y for _, y in pins[bit])
             for bit in pins if len(units[bit]) > 1 and 2 <= len(pins[bit]) <= args.global_pins]
    if spans:
        print("nets between units %d  mean half-perimeter %.1f  total %d tiles"
              % (len(spans), statistics.mean(spans), sum(spans)))

    print("%-32s %8s %14s %12s" % ("unit", "cells", "in hottest 10%", "mean demand"))
    for unit, count in cells.most_common():
        if count < 100:
            break
        print("%-32s %8d %13.1f%% %12.1f" % (unit, count, 100.0 * in_hot[unit] / count, total[unit] / count))

    if args.png:
        scale, top = 4, values[int(0.995 * len(values))]
        pixels = []
        for y in range(rows):
            row = []
            for x in range(columns):
                level = min(1.0, demand[x][y] / top)
                row.extend([(int(255 * level), int(150 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))] * scale)
            pixels.extend([row] * scale)
        write_png(pathlib.Path(args.png), columns * scale, rows * scale, pixels)


if __name__ == "__main__":
    main()
