#!/usr/bin/env python3
"""Prove the ECP5 $alu carry-chain map equal to $alu, and show that the proof catches broken maps."""

import argparse
import collections
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "alu-map-check"
MAP = ROOT / "scripts" / "ecp5_alu_map.v"
READ_TYPE = "$__ECP5_ALU_CO_READ"
CHUNK = 24
CONFIGS = ROOT / "tests" / "cases" / "alu_map" / "configs.tsv"
PACK_DESIGN = ROOT / "tests" / "cases" / "alu_map" / "carry_mix.v"
LATTICE = "/usr/local/share/yosys/lattice"
COLUMNS = ["image", "a_signed", "b_signed", "a_width", "b_width", "y_width", "ci", "bi",
           "cells", "y_read", "x_read", "co_read"]

# Each broken map must fail at least one proof or structure check.
MUTANTS = [
    ("first half sees FCI", "{12'h000, GENERATE}", "{4'b0111, 8'h00, GENERATE}"),
    ("wrong generate for CI 1, BI 1", "4'b1011", "4'b1111"),
    ("spare half inverts the carry", "16'h0000; // spare", "16'hf000; // spare"),
    ("carry rebuilt from the wrong sum", "(propagate & ~Y)", "(propagate & Y)"),
    ("bit 0 sum without CI", "propagate[0] ^ CARRY_IN[0]", "propagate[0]"),
    ("CI lost in inject", "assign in_a[h] = CI;", "assign in_a[h] = 1'b0;"),
    ("first CIN tied low", ".CIN(),", ".CIN(1'b0),"),
    ("last COUT connected", ".COUT());", ".COUT(carry[s+1]));"),
]


# CONFIGURATIONS
def key(config):
    return tuple(config[name] for name in ("a_signed", "b_signed", "a_width", "b_width", "y_width", "ci", "bi"))


def sweep():
    configs = []
    for width in range(1, 41):
        for ci in ("0", "1"):
            for bi in ("0", "1"):
                configs.append(dict(a_signed=0, b_signed=0, a_width=width, b_width=width,
                                    y_width=width, ci=ci, bi=bi))
    for width in (5, 6, 7, 8, 13, 24):
        for ci, bi in (("net", "0"), ("net", "1"), ("0", "net"), ("1", "net"), ("net", "net")):
            configs.append(dict(a_signed=0, b_signed=0, a_width=width, b_width=width,
                                y_width=width, ci=ci, bi=bi))
    for a_signed, b_signed, a_width, b_width, y_width in (
            (1, 1, 7, 3, 12), (0, 0, 7, 3, 12), (1, 1, 12, 9, 6), (1, 1, 1, 9, 10), (0, 0, 16, 1, 17)):
        for ci, bi in (("0", "0"), ("1", "1"), ("0", "1"), ("net", "net")):
            configs.append(dict(a_signed=a_signed, b_signed=b_signed, a_width=a_width, b_width=b_width,
                                y_width=y_width, ci=ci, bi=bi))
    return configs


def load_configs(path):
    configs = []
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit("alu_map_check: %s has no header line %s" % (path, "\t".join(COLUMNS)))
    for line in lines[1:]:
        row = dict(zip(COLUMNS, line.split("\t")))
        for name in ("a_signed", "b_signed", "a_width", "b_width", "y_width", "cells"):
            row[name] = int(row[name])
        configs.append(row)
    if not configs:
        raise SystemExit("alu_map_check: %s lists no configuration" % path)
    return configs


# COLLECTION FROM THE IMAGES
def collect(image, rtlil, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / ("%s_alu.json" % image)
    if rtlil:
        script = "read_rtlil %s; select dttp_top; write_json -selected %s" % (rtlil, netlist)
    else:
        sources = subprocess.run([sys.executable, "scripts/sources.py", "rtl"], cwd=ROOT, check=True,
                                 capture_output=True, text=True).stdout.split()
        script = ("read_verilog -sv -Irtl -Irtl/rom %s; chparam -set IMAGE \"%s\" dttp_top; "
                  "synth_ecp5 -nowidelut -top dttp_top -run begin:map_gates; select dttp_top; "
                  "write_json -selected %s"
                  % (" ".join(sources), image, netlist))
    subprocess.run(["yosys", "-q", "-l", str(work / ("%s_collect.log" % image)), "-p", script],
                   cwd=ROOT, check=True, env=dict(os.environ, YOSYS_MAX_THREADS="1"))
    design = json.loads(netlist.read_text())
    module = design["modules"]["dttp_top"]

    readers = collections.Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                readers.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            readers.update(bit for bit in port["bits"] if isinstance(bit, int))

    def carry_value(bits):
        return bits[0] if bits[0] in ("0", "1") else "net"

    def read_mask(bits):
        return "".join("1" if isinstance(bit, int) and readers[bit] else "0" for bit in reversed(bits))

    found = collections.Counter()
    for cell in module["cells"].values():
        if cell["type"] != "$alu":
            continue
        parameters = {name: int(value, 2) for name, value in cell["parameters"].items()}
        connections = cell["connections"]
        found[(image, parameters["A_SIGNED"], parameters["B_SIGNED"], parameters["A_WIDTH"],
               parameters["B_WIDTH"], parameters["Y_WIDTH"], carry_value(connections["CI"]),
               carry_value(connections["BI"]), read_mask(connections["Y"]), read_mask(connections["X"]),
               read_mask(connections["CO"]))] += 1
    rows = []
    for entry, count in sorted(found.items()):
        row = dict(zip(COLUMNS[:8], entry[:8]))
        row.update(cells=count, y_read=entry[8], x_read=entry[9], co_read=entry[10])
        rows.append(row)
    return rows


def write_configs(rows, command):
    CONFIGS.parent.mkdir(parents=True, exist_ok=True)
    with open(CONFIGS, "w") as handle:
        handle.write("# Generated by %s\n" % command)
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[name]) for name in COLUMNS) + "\n")


# PROOF
def expected_slices(config, carry_read):
    if config["y_width"] <= 4:
        return 0
    fold = config["ci"] != "net" and config["bi"] != "net" and (config["y_width"] % 2 == 0 or carry_read)
    return (config["y_width"] + (0 if fold else 1) + 1) // 2


def wrapper(name, config):
    ports = ["input [%d:0] a" % (config["a_width"] - 1), "input [%d:0] b" % (config["b_width"] - 1)]
    carry = {}
    for port in ("ci", "bi"):
        if config[port] == "net":
            ports.append("input %s" % port)
            carry[port] = port
        else:
            carry[port] = "1'b" + config[port]
    ports.append("output [%d:0] x, y, co" % (config["y_width"] - 1))
    return ("module %s(%s);\n"
            "  \\$alu #(.A_SIGNED(%d), .B_SIGNED(%d), .A_WIDTH(%d), .B_WIDTH(%d), .Y_WIDTH(%d)) alu "
            "(.A(a), .B(b), .CI(%s), .BI(%s), .X(x), .Y(y), .CO(co));\nendmodule\n"
            % (name, ", ".join(ports), config["a_signed"], config["b_signed"], config["a_width"],
               config["b_width"], config["y_width"], carry["ci"], carry["bi"]))


def check_structure(netlist, names, configs, variants):
    # The chain must start with an open CIN on a half whose LUT4 is zero and
    # end with an open COUT, so nextpnr adds neither a feed-in nor a feed-out.
    modules = json.loads(netlist.read_text())["modules"]
    problems = []
    for name, config, carry_read in zip(names, configs, variants):
        cells = modules[name + "_gate"]["cells"].values()
        chain = [cell for cell in cells if cell["type"] == "CCU2C"]
        left = [cell for cell in cells if cell["type"] in ("$alu", READ_TYPE)]
        slices = expected_slices(config, carry_read)
        if slices == 0:
            if chain or len(left) != 1:
                problems.append("%s: expected the standard map to be left the cell" % name)
            continue
        if left or len(chain) != slices:
            problems.append("%s: %d carry cells and %d $alu left, expected %d and 0"
                            % (name, len(chain), len(left), slices))
            continue
        heads = [cell for cell in chain if not cell["connections"].get("CIN")]
        tails = [cell for cell in chain if not cell["connections"].get("COUT")]
        if len(heads) != 1 or len(tails) != 1:
            problems.append("%s: %d open CIN and %d open COUT" % (name, len(heads), len(tails)))
            continue
        head = heads[0]
        init = int(head["parameters"]["INIT0"], 2)
        tied = [head["connections"][port] == ["1"] for port in ("C0", "D0")]
        if init >> 4 or not all(tied):
            problems.append("%s: first half LUT4 is not zero" % name)
        drivers = collections.Counter(bit for cell in chain for bit in cell["connections"].get("COUT", []))
        users = collections.Counter(bit for cell in chain for bit in cell["connections"].get("CIN", []))
        if drivers != users or any(count != 1 for count in users.values()):
            problems.append("%s: carry cells do not form one chain" % name)
    return problems


def cases_of(configs):
    # Every configuration is mapped twice, as a cell whose carry out is
    # unread and as one marked as having its carry out read.
    return [(index, config, carry_read) for index, config in enumerate(configs) for carry_read in (False, True)]


def prove(cases, map_path, work, tag):
    work.mkdir(parents=True, exist_ok=True)
    names = ["cfg%d%s" % (index, "r" if carry_read else "") for index, _, carry_read in cases]
    cases = [(config, carry_read) for _, config, carry_read in cases]
    (work / "configs.v").write_text("".join(wrapper(name, config) for name, (config, _) in zip(names, cases)))
    (work / "models.v").write_text('`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n')

    script = ["read_verilog -I%s %s" % (LATTICE, work / "models.v"),
              "read_verilog -icells %s" % (work / "configs.v"),
              "hierarchy"]
    for name, (_, carry_read) in zip(names, cases):
        script += ["copy %s %s_gate" % (name, name)]
        if carry_read:
            script += ["chtype -set %s %s_gate/t:$alu" % (READ_TYPE, name)]
    gates = " ".join(name + "_gate" for name in names)
    script += ["techmap -map %s %s" % (map_path, gates),
               "select %s" % gates, "write_json -selected %s" % (work / "mapped.json"), "select -clear",
               "chtype -map %s $alu" % READ_TYPE,
               "hierarchy"]
    for name in names:
        # The open first CIN becomes a free input, so the proof holds for
        # whatever carry the slice below delivers on FCI.
        script += ["flatten -wb %s_gate" % name,
                   "setundef -undriven -anyseq %s_gate" % name,
                   "miter -equiv -flatten -make_outputs %s %s_gate %s_miter" % (name, name, name),
                   "log PROOF %s" % name,
                   "sat -prove trigger 0 -show-ports %s_miter" % name]
    (work / "proof.ys").write_text("\n".join(script) + "\n")
    log = work / "proof.log"
    result = subprocess.run(["yosys", "-l", str(log), "-s", str(work / "proof.ys")], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=900)
    if result.returncode != 0:
        return None, ["%s: yosys exited with %d, see %s" % (tag, result.returncode, log)]

    text = log.read_text()
    outcome = {}
    current = None
    for line in text.splitlines():
        marker = re.match(r"PROOF (\S+)$", line)
        if marker:
            current = marker.group(1)
        elif "SAT proof finished - no model found: SUCCESS!" in line and current:
            outcome[current] = "pass"
        elif "SAT proof finished - model found: FAIL!" in line and current:
            outcome[current] = "fail"
    problems = ["%s %s (%s): proof %s" % (tag, name, describe(config), outcome.get(name, "undecided"))
                for name, (config, _) in zip(names, cases) if outcome.get(name) != "pass"]
    problems += ["%s %s" % (tag, problem)
                 for problem in check_structure(work / "mapped.json", names, [case[0] for case in cases],
                                                [case[1] for case in cases])]
    return outcome, problems


# PACKING
def pack(work, with_map):
    # The design goes through the flow's own steps, so an open CIN that
    # Yosys or the carry scripts tie again shows up as a feed-in here.
    work.mkdir(parents=True, exist_ok=True)
    mapping = "script scripts/ecp5_alu_map.ys;" if with_map else ""
    subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
                    "read_verilog %s; synth_ecp5 -nowidelut -top carry_mix -run begin:map_gates; %s "
                    "synth_ecp5 -nowidelut -top carry_mix -run map_gates: -json %s"
                    % (PACK_DESIGN, mapping, work / "synth.json")],
                   cwd=ROOT, check=True, timeout=600, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    for script, source, target in (("trim_carry_outputs.py", "synth.json", "trimmed.json"),
                                   ("open_carry_inputs.py", "trimmed.json", "carry_mix.json")):
        subprocess.run([sys.executable, str(ROOT / "scripts" / script), str(work / source), str(work / target)],
                       check=True, timeout=300, stdout=subprocess.DEVNULL)
    subprocess.run(["nextpnr-ecp5", "--85k", "--json", str(work / "carry_mix.json"), "--out-of-context",
                    "--pack-only", "--write", str(work / "packed.json"), "--log", str(work / "pack.log")],
                   check=True, timeout=600, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    modules = json.loads((work / "packed.json").read_text())["modules"]
    cells = next(iter(modules.values()))["cells"]
    comb = sum(1 for cell in cells.values() if cell["type"] == "TRELLIS_COMB")
    added = len({name.split("$CCU2_")[0] for name in cells if name.startswith("$nextpnr_CCU2C")})
    return comb, added


def check_open_rule():
    # open_carry_inputs must open only a CIN that no output depends on.
    sys.path.insert(0, str(ROOT / "scripts"))
    import open_carry_inputs

    def module(init, c0, s0_read):
        cell = {"type": "CCU2C", "parameters": {"INIT0": format(init, "016b"), "INJECT1_0": "NO"},
                "port_directions": {"CIN": "input", "A0": "input", "B0": "input", "C0": "input",
                                    "D0": "input", "S0": "output", "COUT": "output"},
                "connections": {"CIN": ["0"], "A0": [2], "B0": [3], "C0": [c0], "D0": ["1"],
                                "S0": [4], "COUT": [5]}}
        reader = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                  "connections": {"A": [4 if s0_read else 5], "Z": [6]}}
        return {"cells": {"carry": cell, "reader": reader}, "ports": {}}

    cases = [("generate half", module(0x0008, "1", False), 1),
             ("sum of the first half read", module(0x0008, "1", True), 0),
             ("propagate half", module(0x96AA, "1", False), 0),
             ("half whose LUT4 reads C0 low", module(0x0108, "1", False), 1),
             ("half whose LUT4 reads C0 on a net", module(0x0108, 7, False), 0)]
    return ["open_carry_inputs opened %d carry inputs on a %s, expected %d" % (found, label, expected)
            for label, design, expected in cases
            for found in [open_carry_inputs.open_inputs(design)] if found != expected]


def describe(config):
    return "A%s%d B%s%d Y%d CI=%s BI=%s" % ("s" if config["a_signed"] else "u", config["a_width"],
                                            "s" if config["b_signed"] else "u", config["b_width"],
                                            config["y_width"], config["ci"], config["bi"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--collect", nargs="*", metavar="IMAGE",
                        help="list the $alu configurations of the images into the configuration table")
    parser.add_argument("--rtlil", nargs="*", default=[], help="front-end checkpoints, one per image")
    parser.add_argument("--map", default=str(MAP))
    parser.add_argument("--configs", default=str(CONFIGS))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    if args.collect is not None:
        images = args.collect or ["PHI", "THETA"]
        rows = []
        for index, image in enumerate(images):
            rtlil = args.rtlil[index] if index < len(args.rtlil) else None
            rows += collect(image, rtlil, BUILD / "collect")
        write_configs(rows, "python3 tests/alu_map_check.py --collect " + " ".join(images))
        print("alu_map_check: %d configuration rows written to %s" % (len(rows), CONFIGS.relative_to(ROOT)))
        return 0

    listed = load_configs(pathlib.Path(args.configs))
    unique = {}
    for config in listed + sweep():
        unique.setdefault(key(config), config)
    configs = list(unique.values())

    map_text = pathlib.Path(args.map).read_text()
    maps = [("map", args.map, cases_of(configs))]
    mutant_cases = cases_of([config for config in sweep() if config["y_width"] in (5, 6, 9, 12)])
    for label, old, new in MUTANTS:
        if map_text.count(old) != 1:
            print("alu_map_check: mutant '%s' does not apply to %s" % (label, args.map))
            return 1
        path = BUILD / "mutants" / (re.sub(r"\W+", "_", label) + ".v")
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(map_text.replace(old, new))
        maps.append((label, str(path), mutant_cases))

    # Yosys slows down with the number of modules, so the cases go in chunks.
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for label, path, cases in maps:
            chunks = [cases[start:start + CHUNK] for start in range(0, len(cases), CHUNK)]
            futures.append([pool.submit(prove, chunk, path,
                                        BUILD / re.sub(r"\W+", "_", label) / ("chunk%d" % number), label)
                            for number, chunk in enumerate(chunks)])
        packing = [pool.submit(pack, BUILD / "pack" / name, with_map)
                   for name, with_map in (("standard", False), ("map", True))]
        results = []
        for chunk_futures in futures:
            outcome, problems = {}, []
            for future in chunk_futures:
                found, found_problems = future.result()
                outcome = None if found is None or outcome is None else dict(outcome, **found)
                problems += found_problems
            results.append((outcome, problems))

        (standard_comb, standard_added), (map_comb, map_added) = [future.result() for future in packing]

    status = 0
    outcome, problems = results[0]
    for problem in problems:
        print("FAIL", problem)
    if problems:
        status = 1
    proven = sum(1 for value in (outcome or {}).values() if value == "pass")
    mapped = sum(1 for config in configs if expected_slices(config, False))
    print("alu_map_check: %d of %d cases proven, %d configurations (%d from the images) each with the "
          "carry out unread and read, %d mapped to carry chains and %d left to the standard map"
          % (proven, 2 * len(configs), len(configs), len({key(c) for c in listed}), mapped,
             len(configs) - mapped))

    print("alu_map_check: carry test design packs to %d logic cells with %d carry cells added by nextpnr, "
          "against %d and %d with the standard map" % (map_comb, map_added, standard_comb, standard_added))
    if map_added or not standard_added or map_comb >= standard_comb:
        print("FAIL carry test design: nextpnr added carry cells, or the map saved nothing")
        status = 1

    for problem in check_open_rule():
        print("FAIL", problem)
        status = 1

    # A broken map counts as caught only by a failed proof or structure check.
    for (label, _, _), (found, found_problems) in zip(maps[1:], results[1:]):
        failed = [problem for problem in found_problems if "yosys exited" not in problem]
        if found is not None and failed:
            print("broken map '%s' caught: %s" % (label, failed[0]))
        else:
            print("FAIL broken map '%s' not caught: %s" % (label, found_problems[:1] or "every proof passed"))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
