#!/usr/bin/env python3
"""Check the pin plan against the device database and write the LPF and the port table."""

import argparse
import csv
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PINS = ROOT / "constraints" / "pins.csv"
LPF = ROOT / "constraints" / "dttp.lpf"
PORTS_RST = ROOT / "doc" / "interface" / "ports.rst"
TOP = ROOT / "rtl" / "dttp_top.v"
IODB = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"
COMMAND = "python3 scripts/gen_lpf.py"

BANK_VCCIO = {0: "3.3", 1: "3.3", 3: "2.5", 4: "3.3", 6: "2.5"}
STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}
LEFT_RIGHT_BANKS = {2, 3, 6, 7}
DIRECTIONS = {"input", "output", "inout"}

# Clocks entering on pins, in MHz. nextpnr derives the PLL and divider outputs.
CLOCKS = {"bx_clk_p": 40.0, "xtal_clk": 125.0, "rgmii_rxc": 125.0}


def load_iodb(path):
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]), {})
        pins[name] = dict(row=loc["row"], col=loc["col"], pio=loc["pio"],
                          bank=m.get("bank"), function=m.get("function", ""))
    return pins


def top_ports(path):
    """Port bits of the top module, from its ANSI port list."""
    text = re.sub(r"//.*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"module\s+dttp_top\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("port list of dttp_top not found in %s" % path)
    ports = {}
    pattern = re.compile(r"(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, _, msb, lsb, name in pattern.findall(header.group(1)):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def check(rows, iodb, ports):
    errors = []
    used = {}
    bank_vccio = {}
    for row in rows:
        port, pin, pair = row["port"], row["pin"], row["pair_pin"]
        where = "%s on %s" % (port, pin)
        for name in [pin] + ([pair] if pair else []):
            if name in used:
                errors.append("%s: pin %s already used by %s" % (where, name, used[name]))
            used[name] = port
        if pin not in iodb:
            errors.append("%s: no pin %s in %s" % (where, pin, PACKAGE))
            continue
        info = iodb[pin]
        if str(info["bank"]) != row["bank"]:
            errors.append("%s: pin is in bank %s, not %s" % (where, info["bank"], row["bank"]))
        standard = row["io_standard"]
        if standard not in STANDARD_VCCIO:
            errors.append("%s: unknown I/O standard %s" % (where, standard))
            continue
        if row["direction"] not in DIRECTIONS:
            errors.append("%s: unknown direction %s" % (where, row["direction"]))
        vccio = STANDARD_VCCIO[standard]
        bank = info["bank"]
        if BANK_VCCIO.get(bank) != vccio:
            errors.append("%s: %s needs %s V, bank %s is planned at %s V"
                          % (where, standard, vccio, bank, BANK_VCCIO.get(bank)))
        if row["direction"] != "input":
            bank_vccio.setdefault(bank, set()).add(vccio)

        if standard == "LVDS":
            if bank not in LEFT_RIGHT_BANKS:
                errors.append("%s: LVDS only in the left and right banks" % where)
            if info["pio"] not in ("A", "C"):
                errors.append("%s: LVDS true side must be PIO A or C, not %s" % (where, info["pio"]))
            if row["direction"] != "input" and info["pio"] != "A":
                errors.append("%s: LVDS outputs only on A/B pairs" % where)
            partner = {"A": "B", "C": "D"}.get(info["pio"])
            expected = [name for name, other in iodb.items()
                        if other["row"] == info["row"] and other["col"] == info["col"]
                        and other["pio"] == partner]
            if pair not in expected:
                errors.append("%s: pair pin %s is not the complement (%s)"
                              % (where, pair or "none", ", ".join(expected) or "none in package"))
        elif pair:
            errors.append("%s: single-ended port with a pair pin %s" % (where, pair))

        if row["function"] == "PLL_IN":
            if not re.search(r"GPLL\d+T_IN", info["function"]):
                errors.append("%s: not a PLL input (true side), function '%s'" % (where, info["function"]))
        elif row["function"]:
            errors.append("%s: unknown function %s" % (where, row["function"]))

    for bank, levels in bank_vccio.items():
        if len(levels) > 1:
            errors.append("bank %s: outputs at %s V" % (bank, " and ".join(sorted(levels))))

    planned = {row["port"]: row["direction"] for row in rows}
    for port in sorted(set(ports) - set(planned)):
        errors.append("%s: top-level port without a pin" % port)
    for port in sorted(set(planned) - set(ports)):
        errors.append("%s: pin planned for a port dttp_top does not have" % port)
    for port in sorted(set(ports) & set(planned)):
        if ports[port] != planned[port]:
            errors.append("%s: %s in dttp_top, %s in the pin plan" % (port, ports[port], planned[port]))
    for port in CLOCKS:
        if port not in planned:
            errors.append("%s: clock constraint on a port without a pin" % port)
    return errors


def interface(port):
    name = port.split("[")[0]
    for prefix, title in (("link_in", "INPUT LINKS"), ("bx_clk", "BX CLOCK"),
                          ("link_out", "OUTPUT LINKS"), ("sdram", "SDRAM"),
                          ("rgmii", "ETHERNET PHY"), ("phy", "ETHERNET PHY"),
                          ("xtal", "CRYSTAL")):
        if name.startswith(prefix):
            return title
    return "OTHER"


def make_lpf(rows):
    lines = ["# Generated by %s from constraints/pins.csv. Do not edit." % COMMAND, ""]
    lines.append("# CLOCKS")
    for port, mhz in CLOCKS.items():
        lines.append('FREQUENCY PORT "%s" %.1f MHz;' % (port, mhz))
    section = None
    for row in rows:
        title = interface(row["port"])
        if title != section:
            lines += ["", "# " + title]
            section = title
        lines.append('LOCATE COMP "%s" SITE "%s";' % (row["port"], row["pin"]))
        lines.append('IOBUF PORT "%s" IO_TYPE=%s;' % (row["port"], row["io_standard"]))
    return "\n".join(lines) + "\n"


def make_ports_rst(rows):
    out = [".. Generated by %s from constraints/pins.csv. Do not edit." % COMMAND, "",
           "Ports", "-----", "",
           "Every top-level port of ``dttp_top`` with its pin in the CABGA756 package.",
           "Banks 3 and 6 run at 2.5 V, banks 0, 1 and 4 at 3.3 V. An LVDS port names",
           "its true pin, and the complement pin of the pair is implied. Clock inputs",
           "are marked with their frequency. Pair p of input group g is",
           "``link_in_p[5g+p]`` and pair q of output group g is ``link_out_p[4g+q]``.",
           "Output group g carries the primitives of input group g.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Port", "     - Direction", "     - Pin", "     - Pair", "     - Bank",
           "     - I/O standard"]
    for row in rows:
        port = row["port"]
        if port in CLOCKS:
            port_text = "``%s`` (%g MHz)" % (port, CLOCKS[port])
        else:
            port_text = "``%s``" % port
        out += ["   * - " + port_text, "     - " + row["direction"], "     - " + row["pin"],
                "     - " + (row["pair_pin"] or ""), "     - " + row["bank"],
                "     - " + row["io_standard"]]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="check the plan and that the committed outputs are current")
    parser.add_argument("--pins", type=pathlib.Path, default=PINS)
    parser.add_argument("--top", type=pathlib.Path, default=TOP)
    args = parser.parse_args()

    if not IODB.exists():
        sys.exit("device database %s not found" % IODB)
    with open(args.pins, newline="") as f:
        rows = list(csv.DictReader(f))
    if not rows:
        sys.exit("no pins in %s" % args.pins)

    errors = check(rows, load_iodb(IODB), top_ports(args.top))
    for error in errors:
        print("error: " + error)
    if errors:
        sys.exit("%d pin plan error(s)" % len(errors))

    outputs = {LPF: make_lpf(rows), PORTS_RST: make_ports_rst(rows)}
    if args.check:
        stale = [p for p, text in outputs.items() if not p.exists() or p.read_text() != text]
        for path in stale:
            print("error: %s is not current, run %s" % (path.relative_to(ROOT), COMMAND))
        if stale:
            sys.exit(1)
        print("pin plan: %d ports, %d pins, checked" % (len(rows),
              sum(2 if r["pair_pin"] else 1 for r in rows)))
        return
    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print("wrote %s" % path.relative_to(ROOT))


if __name__ == "__main__":
    main()
