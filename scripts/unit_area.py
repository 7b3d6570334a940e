#!/usr/bin/env python3
"""Logic cells of a synthesized image per unit, per kind and per driven net."""

import argparse
import collections
import json
import re
import sys

# Logic cells count as nextpnr's TRELLIS_COMB does. The carry feed-in cells
# that nextpnr adds at packing are not in the Yosys netlist.
KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "PFUMX", "L6MUX21", "DP16KD", "MULT18X18D")
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
OTHER_KINDS = ("$scopeinfo", "$specify2", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA",
               "DELAYF", "DELAYG", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "TRELLIS_IO")

# Unit instances, first match wins
UNITS = [
    (r"core\.sl_pair\[\d\]\.", "sl_front_pair"),
    (r"core\.ghost\[\d\]\.", "sl_ghost_filter"),
    (r"core\.phi\.chamber_pair\[\d\]\.match_refit\.chamber\d\.match\.", "matcher"),
    (r"core\.phi\.chamber_pair\[\d\]\.match_refit\.chamber\d\.refit\.", "chamber_refit"),
    (r"core\.phi\.chamber_pair\[\d\]\.", "chamber_pair_phi, other"),
    (r"core\.phi\.chamber_back\[\d\]\.", "chamber_back_phi"),
    (r"core\.theta", "theta back end"),
    (r"core\.", "core, other"),
    (r"input_group\[\d\]\.", "input group"),
    (r"output_group\[\d\]\.", "output group"),
    (r"", "shell, other"),
]

# Parts of a unit, by the instance below it
PARTS = [
    r"core\.sl_pair\[\d\]\.front\.sl\[\d\]\.front\.(\w+)\.",
    r"core\.phi\.chamber_back\[\d\]\.back\.(\w+)\.",
    r"input_group\[\d\]\.(\w+)\.",
    r"output_group\[\d\]\.(\w+)\.",
]


def part_of(name):
    for pattern in PARTS:
        match = re.match(pattern, name)
        if match:
            return match.group(1)
    return None


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit, match.group(0)
    return None, None


# Yosys names a cell after the net it drives, which starts with the unit's
# instance path.
def net_of(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.split(r"_(?:LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|PFUMX|L6MUX21)_", name)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="dttp_top.json of scripts/pnr.sh or scripts/synth_pack.sh")
    parser.add_argument("--top", type=int, default=12, help="nets listed per unit")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
        top = max(modules, key=lambda module: len(modules[module]["cells"]))
        cells = modules[top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("unit_area: cannot read %s: %s" % (args.netlist, error))

    # Modules that synthesis kept as hierarchy count with their contents.
    # The cell library's own modules are black boxes.
    modules = {name: module for name, module in modules.items()
               if "blackbox" not in module.get("attributes", {})}
    contents = {}

    def content_of(module):
        if module not in contents:
            count = collections.Counter()
            for cell in modules[module]["cells"].values():
                if cell["type"] in modules:
                    count.update(content_of(cell["type"]))
                else:
                    count[cell["type"]] += 1
            contents[module] = count
        return contents[module]

    kinds = collections.defaultdict(collections.Counter)
    nets = collections.defaultdict(collections.Counter)
    parts = collections.defaultdict(collections.Counter)
    instances = collections.defaultdict(set)
    unknown = collections.Counter()
    for name, cell in cells.items():
        unit, instance = unit_of(name)
        part = part_of(name)
        count = content_of(cell["type"]) if cell["type"] in modules else {cell["type"]: 1}
        for kind, number in count.items():
            if kind not in KINDS:
                if kind not in OTHER_KINDS:
                    unknown[kind] += number
                continue
            kinds[unit][kind] += number
            if part:
                parts["%s: %s" % (unit, part)][kind] += number
            nets[unit][net_of(name)] += WEIGHT.get(kind, 0) * number
        if instance:
            instances[unit].add(instance)

    total = collections.Counter()
    print("%-32s %8s %7s %7s %7s %7s %6s %6s" % ("unit", "cells", "LUT4", "CCU2C", "DPR", "FF", "EBR", "MULT"))
    for unit in sorted(kinds, key=lambda u: -sum(WEIGHT.get(k, 0) * n for k, n in kinds[u].items())):
        count = kinds[unit]
        cells_of_unit = sum(WEIGHT.get(k, 0) * n for k, n in count.items())
        total.update(count)
        total["cells"] += cells_of_unit
        print("%-32s %8d %7d %7d %7d %7d %6d %6d" % (unit, cells_of_unit, count["LUT4"], count["CCU2C"],
                                                     count["TRELLIS_DPR16X4"], count["TRELLIS_FF"],
                                                     count["DP16KD"], count["MULT18X18D"]))
    print("%-32s %8d %7d %7d %7d %7d %6d %6d" % ("total", total["cells"], total["LUT4"], total["CCU2C"],
                                                 total["TRELLIS_DPR16X4"], total["TRELLIS_FF"],
                                                 total["DP16KD"], total["MULT18X18D"]))
    for part in sorted(parts):
        count = parts[part]
        print("  %-30s %8d %7d %7d %7d %7d %6d %6d" % (
            part, sum(WEIGHT.get(k, 0) * n for k, n in count.items()), count["LUT4"], count["CCU2C"],
            count["TRELLIS_DPR16X4"], count["TRELLIS_FF"], count["DP16KD"], count["MULT18X18D"]))
    if unknown:
        print("ERROR: cells of unknown kinds: " + ", ".join("%s %d" % item for item in unknown.items()))

    for unit in sorted(nets, key=lambda u: -sum(nets[u].values())):
        print()
        count = " (%d instances)" % len(instances[unit]) if instances[unit] else ""
        print("%s%s, largest nets by logic cells" % (unit, count))
        for net, count in nets[unit].most_common(args.top):
            print("  %6d  %s" % (count, net))
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
