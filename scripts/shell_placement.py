#!/usr/bin/env python3
"""Check that every shell cell of a placed netlist lies in its region."""

import argparse
import importlib.util
import json
import pathlib
import re
import sys
from collections import defaultdict

ROOT = pathlib.Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("floorplan_shell", ROOT / "constraints" / "floorplan_shell.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="netlist written by nextpnr after placement or routing")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.placed).read_text())
    module = next(iter(design["modules"].values()))
    inside = defaultdict(int)
    boxes = {}
    outside = []
    for name, cell in module["cells"].items():
        attributes = cell.get("attributes", {})
        region = attributes.get("SHELL_REGION")
        if region is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", attributes.get("NEXTPNR_BEL", ""))
        if not match:
            outside.append("%s (%s) is not placed" % (name, region))
            continue
        x, y = int(match.group(1)), int(match.group(2))
        site = re.match(r"X(\d+)/Y(\d+)/", region)
        if site and attributes["NEXTPNR_BEL"] != region:
            outside.append("%s at %s, not at %s" % (name, attributes["NEXTPNR_BEL"], region))
            continue
        if site:
            x0 = x1 = x
            y0 = y1 = y
        elif region in floorplan.REGIONS:
            x0, y0, x1, y1 = floorplan.REGIONS[region]
        else:
            outside.append("%s has the unknown region %s" % (name, region))
            continue
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append("%s at (%d,%d) outside %s (%d,%d)-(%d,%d)" % (name, x, y, region, x0, y0, x1, y1))
            continue
        key = region if not site else "clock primitives"
        inside[key] += 1
        box = boxes.get(key, (x, y, x, y))
        boxes[key] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))

    for key in sorted(inside):
        x0, y0, x1, y1 = boxes[key]
        print("%-16s %6d cells, placed in (%d,%d)-(%d,%d)" % (key, inside[key], x0, y0, x1, y1))
    for line in outside[:20]:
        print("OUTSIDE " + line)
    if not inside and not outside:
        print("no cell carries a shell region: the run did not apply constraints/floorplan_shell.py")
        return 1
    missing = [region for region in floorplan.REGIONS if region not in inside]
    for region in missing:
        print("no cell placed in region " + region)
    print("shell placement: %d cells in their regions, %d outside" % (sum(inside.values()), len(outside)))
    return 1 if outside or missing else 0


if __name__ == "__main__":
    sys.exit(main())
