#!/usr/bin/env python3
import argparse
import json
import sys

CONSTANTS = ("0", "1", "x", "z")


def lut4_is_zero(cell):
    # Inputs that nextpnr ties high read as 1, constant 0 as 0, nets as free.
    init = int(cell["parameters"]["INIT0"], 2)
    fixed = {}
    for index, name in enumerate("ABCD"):
        bits = cell["connections"].get(name + "0", [])
        if not bits or bits[0] in ("1", "x", "z"):
            fixed[index] = 1
        elif bits[0] == "0":
            fixed[index] = 0
    for entry in range(16):
        if any(((entry >> index) & 1) != value for index, value in fixed.items()):
            continue
        if (init >> entry) & 1:
            return False
    return True


def open_inputs(module):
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

    opened = 0
    for cell in module.get("cells", {}).values():
        if cell["type"] != "CCU2C":
            continue
        carry = cell["connections"].get("CIN", [])
        if len(carry) != 1 or carry[0] not in CONSTANTS:
            continue
        if cell["parameters"].get("INJECT1_0", "YES") != "NO":
            continue
        sum_bits = cell["connections"].get("S0", [])
        if any(isinstance(bit, int) and readers.get(bit, 0) for bit in sum_bits):
            continue
        # A first half whose LUT4 is zero passes its own LUT2 as the carry,
        # so CIN only reaches S0, which nothing reads. nextpnr then needs no
        # feed-in slice when CIN is left open.
        if lut4_is_zero(cell):
            cell["connections"]["CIN"] = ["x"]
            opened += 1
    return opened


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules")
    if not modules:
        sys.exit("open_carry_inputs: %s holds no module" % args.netlist)
    opened = sum(open_inputs(module) for module in modules.values())
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("open_carry_inputs: %d constant carry inputs opened" % opened)


if __name__ == "__main__":
    main()
