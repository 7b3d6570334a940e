#!/usr/bin/env python3
"""Compare the structure of two Yosys netlists of dttp_top, ignoring names.

Each cell is labelled by its type and parameters, then for a few rounds by
the labels of the cells and ports that drive its inputs. Two netlists whose
label multisets match have the same cells wired alike, up to the names that
Yosys numbers. Exit status 0 when they match, 1 when they differ."""

import argparse
import collections
import hashlib
import json
import sys


def labels(path, top, rounds):
    module = json.load(open(path))["modules"][top]
    label, driver, primary = {}, {}, {}
    for name, cell in module["cells"].items():
        text = cell["type"] + json.dumps(cell.get("parameters", {}), sort_keys=True)
        label[name] = hashlib.sha1(text.encode()).hexdigest()
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        driver[bit] = (name, port, index)
    for port, value in module["ports"].items():
        if value["direction"] == "input":
            for index, bit in enumerate(value["bits"]):
                if isinstance(bit, int):
                    primary[bit] = "%s[%d]" % (port, index)

    for _ in range(rounds):
        updated = {}
        for name, cell in module["cells"].items():
            parts = [label[name]]
            for port in sorted(cell["connections"]):
                if cell["port_directions"].get(port) != "input":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    if not isinstance(bit, int):
                        source = "constant " + bit
                    elif bit in driver:
                        cell_name, out_port, out_index = driver[bit]
                        source = "%s %s %d" % (label[cell_name], out_port, out_index)
                    else:
                        source = "port " + primary.get(bit, "undriven")
                    parts.append("%s %d %s" % (port, index, source))
            updated[name] = hashlib.sha1("|".join(parts).encode()).hexdigest()
        label = updated
    return collections.Counter(label.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="dttp_top")
    parser.add_argument("--rounds", type=int, default=4)
    args = parser.parse_args()
    first = labels(args.first, args.top, args.rounds)
    second = labels(args.second, args.top, args.rounds)
    only_first = sum((first - second).values())
    only_second = sum((second - first).values())
    if only_first or only_second:
        print("netlists differ: %d cells only in the first, %d only in the second" % (only_first, only_second))
        return 1
    print("netlists match: %d cells" % sum(first.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
