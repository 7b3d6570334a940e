#!/usr/bin/env python3
"""Give every EBR, multiplier and LUT-RAM cell its own constant drivers.

nextpnr-ecp5 folds constant inputs of LUTs, carry cells and FF enables into
the cells' configuration, but routes every other constant input from one
GND and one VCC LUT for the whole device. In the phi image that GND net
reached about 8,300 EBR, multiplier and LUT-RAM pins across the die, and
router1 spent most of its time ripping up and re-routing it. Here each
multiplier gets a LUT4 with INIT all zeros for its 0 inputs and one with
INIT all ones for its 1 inputs, which the placer puts next to it. The EBRs
and LUT-RAM cells of one memory (same name up to the last dot) share their
tie cells, since they sit side by side.

With --check the netlist is only checked: it fails if a pin of those cell
types is still tied to a constant, or if a tie cell drives a value other
than its name says.
"""

import argparse
import json
import sys

TIED_TYPES = ("DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4")
CONSTANTS = {"0": "0" * 16, "1": "1" * 16}
TIE_ATTRIBUTE = "dttp_tie"


def next_bit(module):
    highest = 1
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    for net in module.get("netnames", {}).values():
        highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
    return highest + 1


def tie(module):
    bit = next_bit(module)
    added = moved = 0
    new_cells = {}
    shared = {}
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in TIED_TYPES:
            continue
        group = name if cell["type"] in ("MULT18X18D", "ALU54B") else name.rsplit(".", 1)[0]
        drivers = shared.setdefault(group, {})
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                continue
            for index, value in enumerate(bits):
                if value not in CONSTANTS:
                    continue
                if value not in drivers:
                    drivers[value] = bit
                    new_cells["%s$tie%s" % (group, value)] = {
                        "hide_name": 1, "type": "LUT4",
                        "parameters": {"INIT": CONSTANTS[value]},
                        "attributes": {TIE_ATTRIBUTE: value},
                        "port_directions": {"Z": "output"},
                        "connections": {"Z": [bit]}}
                    module["netnames"]["%s$tie%s_net" % (group, value)] = {
                        "hide_name": 1, "bits": [bit], "attributes": {}}
                    bit += 1
                    added += 1
                bits[index] = drivers[value]
                moved += 1
    module["cells"].update(new_cells)
    return added, moved


def check(module):
    errors = []
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for value in bits:
                    drivers[value] = name
    for name, cell in module["cells"].items():
        value = cell.get("attributes", {}).get(TIE_ATTRIBUTE)
        if value is not None:
            if cell["type"] != "LUT4" or cell["parameters"].get("INIT") != CONSTANTS.get(value):
                errors.append("tie cell %s does not drive %s" % (name, value))
            if set(cell["connections"]) != {"Z"}:
                errors.append("tie cell %s has inputs" % name)
        if cell["type"] not in TIED_TYPES:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                continue
            for value in bits:
                if value in CONSTANTS:
                    errors.append("%s pin %s tied to %s" % (name, port, value))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if not args.check and not args.output:
        parser.error("an output netlist is needed unless --check")
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("tie_constants: cannot read %s: %s" % (args.netlist, error))
    modules = design.get("modules")
    if not modules:
        sys.exit("tie_constants: %s holds no module" % args.netlist)
    if args.check:
        errors = [error for module in modules.values() for error in check(module)]
        for error in errors[:20]:
            print("tie_constants:", error)
        print("tie_constants: %s" % ("FAIL, %d errors" % len(errors) if errors else "no constant block pins"))
        return 1 if errors else 0
    added = moved = 0
    for module in modules.values():
        a, m = tie(module)
        added += a
        moved += m
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("tie_constants: %d constant pins moved to %d local tie cells" % (moved, added))
    return 0


if __name__ == "__main__":
    sys.exit(main())
