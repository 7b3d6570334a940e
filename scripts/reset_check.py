#!/usr/bin/env python3
"""Fail where an asynchronously asserted reset reaches a memory write, or another clock's register, through logic only."""

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Yosys registers: clock port, synchronous inputs, asynchronous controls
FLOPS = {
    "$dff": ("CLK", ("D",), ()),
    "$dffe": ("CLK", ("D", "EN"), ()),
    "$sdff": ("CLK", ("D", "SRST"), ()),
    "$sdffe": ("CLK", ("D", "SRST", "EN"), ()),
    "$sdffce": ("CLK", ("D", "SRST", "EN"), ()),
    "$adff": ("CLK", ("D",), ("ARST",)),
    "$adffe": ("CLK", ("D", "EN"), ("ARST",)),
    "$aldff": ("CLK", ("D",), ("ALOAD", "AD")),
    "$aldffe": ("CLK", ("D", "EN"), ("ALOAD", "AD")),
    "$dffsr": ("CLK", ("D",), ("SET", "CLR")),
    "$dffsre": ("CLK", ("D", "EN"), ("SET", "CLR")),
}
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$memwr", "$memwr_v2", "$memrd",
               "$memrd_v2", "$mem", "$fsm"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$_AND_", "$_OR_", "$_XOR_", "$_NOT_"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume"}

# Device primitives
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "MULT18X18D", "DELAYF", "DELAYG"}
CLOCKING = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA"}
GEARING = {   # clock port, synchronous inputs, asynchronous controls
    "IDDRX2F": ("SCLK", ("D", "ALIGNWD"), ("RST",)),
    "IDDRX1F": ("SCLK", ("D",), ("RST",)),
    "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3"), ("RST",)),
    "ODDRX1F": ("SCLK", ("D0", "D1"), ("RST",)),
}


class Miss(Exception):
    pass


# NETLIST

def synthesize(files, include, top, image, out):
    chparam = 'chparam -set IMAGE "%s" %s; ' % (image, top) if image else ""
    script = ("read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
              "read_verilog -sv -I{include} -I{include}/rom {files}; {chparam}"
              "hierarchy -top {top} -purge_lib; proc; setattr -mod -unset keep_hierarchy; flatten; opt -mux_undef; "
              "memory_collect; opt_clean; write_json {out}").format(
        include=include, files=" ".join(map(str, files)), chparam=chparam, top=top, out=out)

    # Yosys 0.69 can crash in its threaded opt_clean on the flattened phi image
    environment = dict(os.environ, YOSYS_MAX_THREADS="1")
    log = out.with_suffix(".log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT, env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss("yosys: %s" % error)
    if result.returncode != 0:
        raise Miss("yosys failed, see %s: %s" % (log, result.stderr.strip()[-300:]))


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    if value is None:
        raise Miss("cell %s has no parameter %s" % (cell["type"], name))
    if isinstance(value, str):
        return int(value, 2) if re.fullmatch(r"[01]+", value) else value
    return value


def bit_flags(cell, name, count):
    value = cell["parameters"].get(name, "0")
    value = value if isinstance(value, str) else format(value, "b")
    value = value.rjust(count, "0")
    return [value[len(value) - 1 - i] == "1" for i in range(count)]


class Netlist:
    def __init__(self, path, top):
        try:
            module = json.loads(path.read_text())["modules"][top]
        except (OSError, ValueError, KeyError) as error:
            raise Miss("%s: %s" % (path, error))
        self.cells = {}
        self.driver = {}                                   # bit -> (cell, port, index)
        self.sinks = collections.defaultdict(list)         # bit -> [(cell, port, index)]
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind in UNSUPPORTED:
                raise Miss("cell %s of type %s is not supported by this check" % (name, kind))
            if not kind.startswith("$") and kind not in COMBINATIONAL | CLOCKING | set(GEARING):
                raise Miss("cell %s of type %s is not known to this check" % (name, kind))
            directions = cell.get("port_directions")
            if not directions and cell["connections"]:
                raise Miss("cell %s of type %s has no port directions" % (name, kind))
            self.cells[name] = cell
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.sinks[bit].append((name, port, index))
        self.inputs = set()
        for name, port in module["ports"].items():
            if port["direction"] != "output":
                self.inputs.update(b for b in port["bits"] if not isinstance(b, str))
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                hidden = name.startswith("$") or net.get("hide_name")
                rank = (hidden, len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

    def name(self, bit):
        entry = self.names.get(bit)
        if entry is None:
            return "$bit%d" % bit
        source = re.search(r"([\w.]+\.v):(\d+)", entry[1])
        return "(%s:%s)" % source.groups() if entry[0][0] and source else entry[1]

    def bits(self, cell, port):
        return self.cells[cell]["connections"].get(port, [])

    def clock(self, cell, port):
        bits = self.bits(cell, port)
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        bit = bits[0]
        while bit in self.driver:
            source, source_port, _ = self.driver[bit]
            if self.cells[source]["type"] not in ("DCCA", "$buf", "$pos"):
                break
            inputs = self.bits(source, "CLKI" if self.cells[source]["type"] == "DCCA" else "A")
            bit = inputs[0]
        return bit


# REGISTERS, MEMORIES AND SOURCES

def storage(netlist):
    """Clock, synchronous input pins and asynchronous control pins of every storage element."""
    registers = {}
    writes = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in FLOPS or kind in GEARING:
            clock_port, sync_ports, async_ports = FLOPS.get(kind) or GEARING[kind]
            clock = netlist.clock(name, clock_port)
            if clock is None:
                raise Miss("register %s has no single clock bit" % name)
            registers[name] = {"clock": clock, "sync": sync_ports, "async": async_ports}
        elif kind == "$mem_v2":
            ports = parameter(cell, "WR_PORTS")
            abits = parameter(cell, "ABITS")
            width = parameter(cell, "WIDTH")
            clocked = bit_flags(cell, "WR_CLK_ENABLE", ports)
            for port in range(ports):
                clock = netlist.bits(name, "WR_CLK")[port]
                if not clocked[port] or isinstance(clock, str):
                    raise Miss("memory %s write port %d has no clock" % (name, port))
                writes.append({"cell": name, "port": port, "clock": clock,
                               "pins": {("WR_ADDR", i) for i in range(port * abits, (port + 1) * abits)}
                               | {("WR_DATA", i) for i in range(port * width, (port + 1) * width)}
                               | {("WR_EN", i) for i in range(port * width, (port + 1) * width)}})
    return registers, writes


def read_ports(netlist, name):
    """(clock bit or None, synchronous pins, asynchronous pins) per read port of a memory."""
    cell = netlist.cells[name]
    ports = parameter(cell, "RD_PORTS")
    if ports == 0:
        return []
    abits = parameter(cell, "ABITS")
    width = parameter(cell, "WIDTH")
    clocked = bit_flags(cell, "RD_CLK_ENABLE", ports)
    result = []
    for port in range(ports):
        pins = {("RD_ADDR", i) for i in range(port * abits, (port + 1) * abits)} | {("RD_EN", port), ("RD_SRST", port)}
        data = netlist.bits(name, "RD_DATA")[port * width:(port + 1) * width]
        result.append((netlist.bits(name, "RD_CLK")[port] if clocked[port] else None, pins, {("RD_ARST", port)}, data))
    return result


def async_pins(netlist, registers):
    """Every (cell, port, index) that resets or loads a register asynchronously."""
    pins = set()
    for name, info in registers.items():
        for port in info["async"]:
            for index, bit in enumerate(netlist.bits(name, port)):
                if not isinstance(bit, str):
                    pins.add((name, port, index))
    for name, cell in netlist.cells.items():
        if cell["type"] == "$mem_v2":
            for clock, sync, asynchronous, data in read_ports(netlist, name):
                for port, index in asynchronous:
                    bit = netlist.bits(name, port)[index]
                    if clock is not None and not isinstance(bit, str):
                        pins.add((name, port, index))
        if cell["type"] in CLOCKING:
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input" and re.fullmatch(r"RST|STOP|RESET", port):
                    pins.update((name, port, i) for i, b in enumerate(bits) if not isinstance(b, str))
    return pins


def synchronizer_stages(netlist, registers):
    """Registers with an asynchronous control whose data is a constant or another stage: reset synchronizers."""
    candidates = {name for name, info in registers.items()
                  if info["async"] and netlist.cells[name]["type"] in FLOPS}
    stages = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates - stages):
            data = netlist.bits(name, "D")
            ok = True
            for bit in data:
                if isinstance(bit, str):
                    continue
                source = netlist.driver.get(bit)
                if source is None or source[0] not in stages or source[1] != "Q":
                    ok = False
                    break
            if ok:
                stages.add(name)
                changed = True
    return stages


# TRACE

def outputs_of(netlist, cell, port, index):
    """Output bits of a combinational cell that an input bit can reach."""
    info = netlist.cells[cell]
    kind = info["type"]
    connections = info["connections"]
    directions = info["port_directions"]
    if kind in BITWISE or kind.startswith("$_"):
        out = connections.get("Y", [])
        if kind in BITWISE and port in ("A", "B") and index < len(out):
            width = len(connections[port])
            return out[index:] if index == width - 1 and width < len(out) else [out[index]]
    if kind == "$mux" and port in ("A", "B"):
        return [connections["Y"][index]]
    if kind == "$pmux" and port in ("A", "B"):
        width = len(connections["Y"])
        return [connections["Y"][index % width]]
    result = []
    for name, bits in connections.items():
        if directions[name] == "output":
            result.extend(bits)
    return result


def first_stage(netlist, registers, cell, index):
    """A register bit whose output feeds exactly one data input, of a register of its own clock."""
    if netlist.cells[cell]["type"] not in FLOPS:
        return False
    sinks = netlist.sinks.get(netlist.bits(cell, "Q")[index], [])
    if len(sinks) != 1:
        return False
    sink, port, _ = sinks[0]
    return port == "D" and sink in registers and registers[sink]["clock"] == registers[cell]["clock"]


def trace(netlist, registers, writes, sources):
    """Follow the combinational fan-out of each source class and collect every offending end point."""
    write_pins = {}
    for write in writes:
        for port, index in write["pins"]:
            write_pins[(write["cell"], port, index)] = write
    read_pins = {}
    read_through = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "$mem_v2":
            for clock, sync, _, data in read_ports(netlist, name):
                for port, index in sync:
                    if clock is not None:
                        read_pins[(name, port, index)] = clock
                    elif port == "RD_ADDR":
                        read_through[(name, port, index)] = data

    findings = []
    synchronized = set()
    for (asynchronous, home), members in sorted(sources.items(), key=lambda item: str(item[0])):
        parent = {bit: None for bit in members}
        queue = collections.deque(members)
        while queue:
            bit = queue.popleft()
            for cell, port, index in netlist.sinks.get(bit, []):
                kind = netlist.cells[cell]["type"]
                end = None
                if (cell, port, index) in write_pins:
                    write = write_pins[(cell, port, index)]
                    if asynchronous or write["clock"] not in home:
                        end = ("memory write", write["clock"])
                elif (cell, port, index) in read_pins:
                    if read_pins[(cell, port, index)] not in home:
                        end = ("memory read register", read_pins[(cell, port, index)])
                elif cell in registers:
                    info = registers[cell]
                    if port in info["sync"] and info["clock"] not in home:
                        if port == "D" and parent[bit] is None and first_stage(netlist, registers, cell, index):
                            synchronized.add(cell)
                        else:
                            end = ("register", info["clock"])
                elif kind in CLOCKING or kind == "$mem_v2" and (cell, port, index) not in read_through:
                    continue
                else:
                    outputs = read_through.get((cell, port, index)) or outputs_of(netlist, cell, port, index)
                    for out in outputs:
                        if not isinstance(out, str) and out not in parent:
                            parent[out] = (bit, cell)
                            queue.append(out)
                if end is not None:
                    path = [(cell, port, index)]
                    step = bit
                    while step is not None:
                        before = parent[step]
                        path.append((step, before[1] if before else None))
                        step = before[0] if before else None
                    findings.append({"kind": end[0], "clock": end[1], "cell": cell, "port": port,
                                     "path": list(reversed(path[1:])), "asynchronous": asynchronous})
    return findings, synchronized


def classify(netlist, registers, stages, pins):
    """Sources by (asserted asynchronously, home clocks): reset synchronizer outputs and every net on an asynchronous control."""
    sources = collections.defaultdict(set)
    for name in stages:
        clock = registers[name]["clock"]
        for bit in netlist.bits(name, "Q"):
            if not isinstance(bit, str):
                sources[(True, frozenset([clock]))].add(bit)
    memo = {}
    for cell, port, index in pins:
        bit = netlist.bits(cell, port)[index]
        if bit in memo:
            sources[memo[bit]].add(bit)
            continue
        asynchronous = False
        home = set()
        seen = {bit}
        stack = [bit]
        while stack:
            here = stack.pop()
            if here in netlist.inputs or here not in netlist.driver:
                asynchronous = True
                continue
            source, source_port, _ = netlist.driver[here]
            kind = netlist.cells[source]["type"]
            if source in registers:
                home.add(registers[source]["clock"])
                asynchronous |= bool(registers[source]["async"])
                continue
            if kind == "$mem_v2" or kind in CLOCKING:
                asynchronous = True
                continue
            for name, bits in netlist.cells[source]["connections"].items():
                if netlist.cells[source]["port_directions"][name] == "input":
                    for b in bits:
                        if not isinstance(b, str) and b not in seen:
                            seen.add(b)
                            stack.append(b)
        memo[bit] = (asynchronous, frozenset(home))
        sources[memo[bit]].add(bit)
    return sources


# REPORT

def label_of(netlist, cell):
    """A register or memory by the name of its output where Yosys named the cell itself."""
    if not cell.startswith("$"):
        return cell
    info = netlist.cells[cell]
    for port in ("Q", "RD_DATA"):
        bits = [b for b in info["connections"].get(port, []) if not isinstance(b, str)]
        if bits:
            return re.sub(r"\[\d+\]$", "", netlist.name(bits[0]))
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", nargs="?", help="PHI or THETA, built from every RTL file outside sim/")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder for an image")
    parser.add_argument("--top", help="top module of the files given")
    parser.add_argument("--files", type=pathlib.Path, nargs="*", default=[])
    parser.add_argument("--work", type=pathlib.Path)
    args = parser.parse_args()
    start = time.time()

    try:
        if args.image:
            rtl = args.rtl.resolve()
            files = sorted(p for p in rtl.rglob("*.v") if "sim" not in p.relative_to(rtl).parts[:1])
            top = "dttp_top"
            label = args.image
        elif args.top and args.files:
            files = [f.resolve() for f in args.files]
            top = args.top
            label = top
        else:
            raise Miss("give an image, or --top and --files")
        if not files:
            raise Miss("no sources in %s" % args.rtl)
        work = args.work or ROOT / "build" / "reset-check"
        work.mkdir(parents=True, exist_ok=True)
        netlist_path = work / ("%s.json" % label)
        synthesize(files, files[0].parent if not args.image else rtl, top, args.image, netlist_path)
        netlist = Netlist(netlist_path, top)
        registers, writes = storage(netlist)
        stages = synchronizer_stages(netlist, registers)
        pins = async_pins(netlist, registers)
        sources = classify(netlist, registers, stages, pins)
        findings, synchronized = trace(netlist, registers, writes, sources)
    except Miss as error:
        print("reset check: FAIL, %s" % error)
        return 1

    clocks = {registers[n]["clock"] for n in stages}
    print("netlist     %s, %d cells, %.0f s" % (netlist_path, len(netlist.cells), time.time() - start))
    print("resets      %d synchronizer stages on %s, %d asynchronous control pins, %d source nets"
          % (len(stages), ", ".join(sorted(netlist.name(c) for c in clocks)) or "no clock", len(pins),
             sum(len(m) for m in sources.values())))
    print("memories    %d write ports" % len(writes))
    print("synchronizers %d first stages take a reset straight into their data input: %s"
          % (len(synchronized), ", ".join(sorted(label_of(netlist, c) for c in synchronized)) or "none"))

    misses = []
    if not stages and not pins:
        misses.append("no asynchronously asserted reset found")
    if args.image and not writes:
        misses.append("no memory write port found")

    groups = collections.OrderedDict()
    for finding in findings:
        key = (finding["kind"], finding["cell"], finding["port"])
        groups.setdefault(key, []).append(finding)
    for (kind, cell, port), members in groups.items():
        first = members[0]
        source = first["path"][0][0]
        misses.append("%s %s/%s (clock %s) is reached by %s reset %s through logic only, %d bits"
                      % (kind, label_of(netlist, cell), port, netlist.name(first["clock"]),
                         "an asynchronously asserted" if first["asynchronous"] else "a",
                         netlist.name(source), len(members)))
        print()
        print("PATH to %s %s/%s" % (kind, label_of(netlist, cell), port))
        for bit, via in first["path"]:
            print("    %-60s %s" % (netlist.name(bit), "" if via is None else netlist.cells[via]["type"]))
        print("    %s/%s" % (label_of(netlist, cell), port))

    print()
    for miss in misses:
        print("miss: %s" % miss)
    if misses:
        print("reset check: FAIL, %d misses" % len(misses))
        return 1
    print("reset check: PASS, %d source nets traced, %d write ports" % (sum(len(m) for m in sources.values()), len(writes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
