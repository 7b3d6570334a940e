#!/usr/bin/env python3
import argparse
import json
import sys


def trim(module):
    readers = {}
    for cell in module.get("cells", {}).values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                for bit in bits:
                    readers[bit] = readers.get(bit, 0) + 1
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit] = readers.get(bit, 0) + 1

    trimmed = 0
    for cell in module.get("cells", {}).values():
        if cell["type"] != "CCU2C":
            continue
        bits = cell["connections"].get("COUT")
        if not bits or len(bits) != 1:
            raise ValueError("carry cell without a one-bit COUT")
        # nextpnr-ecp5 adds a feed-out cell (two LUTs) to a chain whose last
        # COUT is connected, even to a net nothing reads, and Yosys leaves
        # such a net on the top cell of most adders.
        if isinstance(bits[0], int) and readers.get(bits[0], 0) == 0:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1
    return trimmed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules")
    if not modules:
        sys.exit("trim_carry_outputs: %s holds no module" % args.netlist)
    trimmed = sum(trim(module) for module in modules.values())
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("trim_carry_outputs: %d unread carry outputs disconnected" % trimmed)


if __name__ == "__main__":
    main()
