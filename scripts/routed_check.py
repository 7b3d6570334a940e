#!/usr/bin/env python3
"""Check hold and every clock crossing of a routed nextpnr-ecp5 run against the crossing tables."""

import argparse
import collections
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAPTER = ROOT / "doc" / "spec" / "crossings.rst"
CLOCKING = ROOT / "doc" / "spec" / "clocking.rst"
DEVICES = {"lfe5u_85f": "--85k"}
SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "MULT18X18D", "ALU54B", "IOLOGIC", "SIOLOGIC"}
WORST = 5


class Miss(Exception):
    pass


# SPECIFICATION TABLES

def list_tables(path):
    tables = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\.\. list-table:: (.+)$", lines[index])
        index += 1
        if not match:
            continue
        rows = []
        while index < len(lines) and (lines[index].startswith(" ") or not lines[index].strip()):
            text = lines[index].strip()
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif text and rows and not text.startswith(":"):
                rows[-1][-1] += " " + text
            index += 1
        tables[match.group(1).strip()] = rows
    return tables


def table(tables, title, columns, path):
    if title not in tables:
        raise Miss("%s: no table '%s'" % (path.name, title))
    rows = tables[title]
    if not rows or rows[0] != columns:
        raise Miss("%s: table '%s' has columns %s, expected %s" % (path.name, title, rows[:1], columns))
    for row in rows[1:]:
        if len(row) != len(columns):
            raise Miss("%s: table '%s' row %s has %d cells" % (path.name, title, row[:1], len(row)))
    return rows[1:]


def clock_names(cell):
    names = re.findall(r"``([^`]+)``", cell)
    if not names:
        raise Miss("no clock name in '%s'" % cell)
    return names


def separation(cell):
    numbers = [float(x) for x in re.findall(r"([0-9.]+) ns", cell)]
    if re.fullmatch(r"[0-9.]+ ns setup, [0-9.]+ ns hold( \(see .*\))?", cell):
        return numbers[0], numbers[1]
    if re.fullmatch(r"[0-9.]+ ns either way", cell):
        return numbers[0], numbers[0]
    if re.fullmatch(r"[0-9.]+ ns( \(see .*\))?", cell):
        return numbers[0], 0.0
    raise Miss("unreadable edge separation '%s'" % cell)


def load_specification(chapter, clocking):
    tables = list_tables(chapter)
    related = []
    for row in table(tables, "Related-clock crossings",
                     ["From", "To", "Signals", "Method", "Edge separation"], chapter):
        setup, hold = separation(row[4])
        related.append({
            "from": clock_names(row[0]), "to": clock_names(row[1]), "signals": row[2],
            "via": "ram" if "BX-indexed buffer" in row[3] else "reg",
            "edge": "negedge" if "falling edge" in row[3] else "posedge",
            "setup": setup, "hold": hold,
        })
    unrelated = []
    for row in table(tables, "Asynchronous crossings", ["From", "To", "Signals", "Method"], chapter):
        unrelated.append({
            "from": clock_names(row[0]), "to": clock_names(row[1]), "signals": row[2],
            "both": "both ways" in row[3], "reset": "asserted asynchronously" in row[3],
            "free release": "released without a synchronizer" in row[3],
            "fifo": "asynchronous FIFO" in row[3],
        })
    allowance = {}
    for row in table(tables, "Clock uncertainty", ["Clocks", "Allowance (ns)"], chapter):
        allowance[row[0]] = float(row[1].split()[0])
    for kind in ("one clock", "two outputs of one PLL", "a PLL output and a divided edge clock"):
        if kind not in allowance:
            raise Miss("%s: no clock uncertainty for '%s'" % (chapter.name, kind))

    periods = {}
    for row in table(list_tables(clocking), "Clocks", ["Clock", "Frequency", "Source", "Used by"], clocking):
        mhz = re.match(r"([0-9.]+) MHz", row[1])
        if not mhz:
            raise Miss("%s: unreadable frequency '%s'" % (clocking.name, row[1]))
        for name in clock_names(row[0]):
            periods[name] = 1000.0 / float(mhz.group(1))
    return related, unrelated, allowance, periods


# ROUTED NETLIST

class Netlist:
    def __init__(self, path):
        try:
            top = json.loads(path.read_text())["modules"]["top"]
        except (OSError, ValueError, KeyError) as error:
            raise Miss("%s: %s" % (path, error))
        self.settings = top["settings"]
        self.cells = top["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        self.sinks[bit].append((name, port))
        self.names = collections.defaultdict(list)
        for name, net in top["netnames"].items():
            if len(net["bits"]) == 1:
                self.names[net["bits"][0]].append(name)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        return bits[0]


def clean_name(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    if name.startswith("$"):
        return None
    return name.split("$")[0].split(".")[-1]


def trace_clock(netlist, cell, port, known):
    """Clock name, tree and root of a clock pin, walking back through the global buffers."""
    bit = netlist.bit(cell, port)
    if bit is None:
        return None
    seen = []
    while True:
        seen.extend(n for n in map(clean_name, netlist.names.get(bit, [])) if n)
        if bit not in netlist.driver:
            return None
        source, source_port = netlist.driver[bit]
        kind = netlist.cells[source]["type"]
        if kind == "DCCA":
            bit = netlist.bit(source, "CLKI")
            if bit is None:
                return None
            continue
        break
    name = next((n for n in seen if n in known), None)
    if kind == "EHXPLLL":
        tree = "pll:" + source
    elif kind == "CLKDIVF":
        tree = "divided"
    else:
        tree = "%s:%s" % (kind, source)
    return {"name": name or (seen[-1] if seen else source + "/" + source_port),
            "known": name is not None, "tree": tree}


# SDF

SDF_STRUCTURE = re.compile(r"\((DELAYFILE|SDFVERSION .*\)|DESIGN .*\)|VENDOR .*\)|PROGRAM .*\)|DIVIDER /\)"
                           r"|TIMESCALE 1ps\)|CELL|DELAY|ABSOLUTE|TIMINGCHECK|CELLTYPE \"[^\"]*\"\))$|\)$")
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) %s %s\)$" % (TRIPLE, TRIPLE))
SDF_IOPATH = re.compile(r"\(IOPATH (\S+|\((?:pos|neg)edge \S+\)) (\S+) %s %s\)$" % (TRIPLE, TRIPLE))
SDF_CHECK = re.compile(r"\(SETUPHOLD \((pos|neg)edge (\S+)\) \((pos|neg)edge (\S+)\) %s %s\)$" % (TRIPLE, TRIPLE))
SDF_INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        raise Miss("unreadable SDF pin '%s'" % text)
    return unescape(match.group(1)), unescape(match.group(2))


def read_sdf(path):
    interconnect = []
    cells = {}
    instance = None
    kind = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            match = SDF_INTERCONNECT.match(line)
            if match:
                interconnect.append((split_pin(match.group(1)), split_pin(match.group(2)),
                                     min(int(match.group(3)), int(match.group(6))),
                                     max(int(match.group(5)), int(match.group(8)))))
                continue
            match = SDF_IOPATH.match(line)
            if match and instance is not None:
                start = re.sub(r"^\((pos|neg)edge (\S+)\)$", r"\2", match.group(1))
                cells[instance]["paths"].append((start, match.group(2),
                                                 min(int(match.group(3)), int(match.group(6))),
                                                 max(int(match.group(5)), int(match.group(8)))))
                continue
            match = SDF_CHECK.match(line)
            if match and instance is not None:
                cells[instance]["checks"].append((match.group(2), match.group(3) + "edge", match.group(4),
                                                  int(match.group(7)), int(match.group(10))))
                continue
            match = re.match(r"\(CELLTYPE \"([^\"]*)\"\)$", line)
            if match:
                kind = match.group(1)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1)) if match.group(1) else None
                if instance is not None:
                    cells[instance] = {"type": kind, "paths": [], "checks": []}
                continue
            if line and not SDF_STRUCTURE.match(line):
                raise Miss("%s:%d: unparsed line '%s'" % (path, number, line[:80]))
    if not interconnect:
        raise Miss("%s: no INTERCONNECT delays" % path)
    return interconnect, cells


def write_sdf(run, work, netlist):
    sdf = run / "routed.sdf"
    if sdf.is_file():
        return sdf, "written by the routing run"
    sdf = work / "routed.sdf"
    routed = run / "routed.json"
    stamp = work / "routed.sdf.source"
    source = "%s %d %d\n" % (routed.resolve(), routed.stat().st_size, routed.stat().st_mtime_ns)
    if sdf.is_file() and stamp.is_file() and stamp.read_text() == source:
        return sdf, "reloaded from routed.json"
    device = DEVICES.get(netlist.settings.get("arch.type"))
    if device is None:
        raise Miss("routed.json: unsupported device %s" % netlist.settings.get("arch.type"))
    command = ["nextpnr-ecp5", device, "--package", netlist.settings["arch.package"],
               "--speed", netlist.settings["arch.speed"].strip(), "--json", str(routed),
               "--no-pack", "--no-place", "--no-route", "--threads", "1",
               "--sdf", str(work / "reload.sdf"), "--log", str(work / "reload.log")]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss("SDF reload: %s" % error)
    if result.returncode != 0:
        raise Miss("SDF reload failed, see %s" % (work / "reload.log"))
    os.replace(work / "reload.sdf", sdf)
    stamp.write_text(source)
    return sdf, "reloaded from routed.json"


def verify_sdf(report, interconnect):
    """Every routing step of the nextpnr critical paths must appear in the SDF."""
    arcs = {(source, sink): high for source, sink, low, high in interconnect}
    compared = 0
    for path in report.get("critical_paths", []):
        for step in path["path"]:
            if step["type"] != "routing":
                continue
            key = ((step["from"]["cell"], step["from"]["port"]), (step["to"]["cell"], step["to"]["port"]))
            if key not in arcs:
                raise Miss("SDF has no arc %s/%s to %s/%s" % (key[0] + key[1]))
            if abs(arcs[key] - 1000 * step["delay"]) > 1:
                raise Miss("SDF delay %s/%s to %s/%s is %d ps, the report has %.0f ps"
                           % (key[0] + key[1] + (arcs[key], 1000 * step["delay"])))
            compared += 1
    if compared == 0:
        raise Miss("report.json: no routed critical path step to compare")
    return compared


def verify_arrival(report, graph, arrival, seeds, reloaded):
    """Our latest arrival at every endpoint of the nextpnr report must equal its own.

    nextpnr counts the last clock net but nothing before the global buffer, so
    that part of the launch clock insertion is taken off first. A reloaded SDF
    gives the second cell of a carry pair up to 56 ps more from FCI to FCO and
    35 ps more from FCI to F, which is allowed for on top.
    """
    insertion = {}
    for node, key, low, high, (early, late, upstream) in seeds:
        insertion[(node, key)] = max(insertion.get((node, key), 0), upstream)
    figures = collections.defaultdict(list)
    for net in report.get("detailed_net_timings", []):
        for end in net["endpoints"]:
            figures[(end["cell"], end["port"], end.get("event", ""))].append(1000 * end["delay"][1])
    compared = 0
    for (cell, port, event), theirs in figures.items():
        match = re.match(r"(posedge|negedge) (\S+)$", event)
        node = graph.index.get((cell, port))
        if not match or node is None or not arrival[node]:
            continue
        key = (clean_name(match.group(2)), match.group(1), "reg")
        if key not in arrival[node]:
            continue
        steps = trace(graph, arrival, node, key, True)
        ours = arrival[node][key][1] - insertion.get((graph.index[steps[0]], key), 0)
        excess = 0
        if reloaded:
            for before, after in zip(steps, steps[1:]):
                if before[0] == after[0] and before[0].endswith("$CCU2_COMB1") and before[1] == "FCI":
                    excess += 56 if after[1] == "FCO" else 35
        # A net can be listed once per source, pins included, so ours must match one of them.
        if not any(-2 <= ours - figure <= excess + 2 for figure in theirs):
            raise Miss("latest arrival at %s/%s from %s %s is %d ps, nextpnr has %s ps"
                       % (cell, port, match.group(1), key[0], ours, ", ".join("%.0f" % f for f in theirs)))
        compared += 1
    if compared == 0:
        raise Miss("report.json: no endpoint arrival to compare")
    return compared


def trellis_ram_clock_to_out(speed):
    roots = [os.environ.get("TRELLIS_DB", "")]
    ecppack = shutil.which("ecppack")
    if ecppack:
        roots.append(str(pathlib.Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"))
    for root in filter(None, roots):
        path = pathlib.Path(root) / "ECP5" / "timing" / ("speed_" + speed) / "cells.json"
        if path.is_file():
            break
    else:
        raise Miss("no Project Trellis timing database for speed %s" % speed)
    arcs = [entry for entry in json.loads(path.read_text()).get("SDPRAME", [])
            if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
    if not arcs:
        raise Miss("%s: no SDPRAME WCK to F delay" % path)
    return (min(min(a["rising"][0], a["falling"][0]) for a in arcs),
            max(max(a["rising"][2], a["falling"][2]) for a in arcs), path)


# TIMING GRAPH

class Graph:
    def __init__(self):
        self.index = {}
        self.pins = []
        self.arcs = []
        self.sinks = set()

    def node(self, pin):
        number = self.index.get(pin)
        if number is None:
            number = self.index[pin] = len(self.pins)
            self.pins.append(pin)
            self.arcs.append([])
        return number


def build(netlist, interconnect, sdf_cells, ram_delay, known):
    clock_pins = collections.defaultdict(dict)      # cell -> clock pin -> edge
    for cell, info in sdf_cells.items():
        for data, data_edge, clock, setup, hold in info["checks"]:
            clock_pins[cell][clock] = data_edge
    for cell, info in sdf_cells.items():
        if cell not in netlist.cells:
            raise Miss("SDF cell %s is not in routed.json" % cell)
        parameters = netlist.cells[cell]["parameters"]
        for start, end, low, high in info["paths"]:
            if (info["type"] in SEQUENTIAL and re.fullmatch(r"CLK[A-Z0-9]*|WCK|ECLK|SCLK", start)
                    and start not in clock_pins[cell]):
                clock_pins[cell][start] = "negedge" if parameters.get(start + "MUX") == "INV" else "posedge"
        if info["type"] == "TRELLIS_COMB" and "WCK" in clock_pins[cell]:
            if netlist.cells[cell]["parameters"].get("MODE") != "DPRAM":
                raise Miss("%s has a write clock but is not DPRAM" % cell)

    domains = {}
    for cell, pins in clock_pins.items():
        for pin, edge in pins.items():
            clock = trace_clock(netlist, cell, pin, known)
            if clock is not None:
                clock["edge"] = edge
                domains[(cell, pin)] = clock

    # Clock insertion along the routed clock nets, zero where nextpnr has no model.
    feeding = {}
    for source, sink, low, high in interconnect:
        feeding[sink] = (source, low, high)

    def latency(pin, depth=0):
        """Earliest and latest insertion, and the latest part before the last net."""
        if pin not in feeding or depth > 8:
            return 0, 0, 0
        source, low, high = feeding[pin]
        cell = sdf_cells.get(source[0])
        before = (0, 0, 0)
        if cell is not None and cell["type"] == "DCCA":
            before = latency((source[0], "CLKI"), depth + 1)
            through = [p for p in cell["paths"] if p[0] == "CLKI"]
            before = (before[0] + (through[0][2] if through else 0),
                      before[1] + (through[0][3] if through else 0))
        return low + before[0], high + before[1], before[1]

    graph = Graph()
    for source, sink, low, high in interconnect:
        if sink[1] in clock_pins.get(sink[0], {}):
            continue
        graph.arcs[graph.node(source)].append((graph.node(sink), low, high))
        graph.sinks.add(graph.node(sink))

    seeds = []
    unclocked = set()
    for cell, info in sdf_cells.items():
        for start, end, low, high in info["paths"]:
            if start in clock_pins.get(cell, {}):
                clock = domains.get((cell, start))
                if clock is None:
                    unclocked.add(cell)
                    continue
                insertion = latency((cell, start))
                seeds.append((graph.node((cell, end)), (clock["name"], clock["edge"], "reg"),
                              insertion[0] + low, insertion[1] + high, insertion))
            else:
                graph.arcs[graph.node((cell, start))].append((graph.node((cell, end)), low, high))
        if info["type"] == "TRELLIS_COMB" and "WCK" in clock_pins.get(cell, {}):
            clock = domains.get((cell, "WCK"))
            if clock is None:
                unclocked.add(cell)
                continue
            insertion = latency((cell, "WCK"))
            seeds.append((graph.node((cell, "F")), (clock["name"], clock["edge"], "ram"),
                          insertion[0] + ram_delay[0], insertion[1] + ram_delay[1], insertion))

    endpoints = {}
    for cell, info in sdf_cells.items():
        for data, data_edge, clock_pin, setup, hold in info["checks"]:
            key = (cell, data, clock_pin)
            setup_now, hold_now = endpoints.get(key, (-10 ** 9, -10 ** 9))
            endpoints[key] = (max(setup_now, setup), max(hold_now, hold))
    checks = []
    for (cell, data, clock_pin), (setup, hold) in endpoints.items():
        clock = domains.get((cell, clock_pin))
        if clock is None:
            unclocked.add(cell)
            continue
        checks.append({"cell": cell, "pin": data, "node": graph.node((cell, data)), "clock": clock,
                       "setup": setup, "hold": hold, "insertion": latency((cell, clock_pin))})
    return graph, seeds, checks, domains, unclocked


def propagate(graph, seeds):
    """Earliest and latest arrival per launch clock at every pin, with the pins they came from."""
    count = len(graph.pins)
    arrival = [None] * count
    for node, key, low, high, origin in seeds:
        slot = arrival[node] = arrival[node] or {}
        old = slot.get(key)
        if old is None:
            slot[key] = [low, high, None, None]
        else:
            if low < old[0]:
                old[0] = low
            if high > old[1]:
                old[1] = high

    indegree = [0] * count
    for arcs in graph.arcs:
        for sink, low, high in arcs:
            indegree[sink] += 1
    ready = [n for n in range(count) if indegree[n] == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        here = arrival[node]
        for sink, low, high in graph.arcs[node]:
            if here:
                slot = arrival[sink]
                if slot is None:
                    slot = arrival[sink] = {}
                for key, (early, late, _, _) in here.items():
                    old = slot.get(key)
                    if old is None:
                        slot[key] = [early + low, late + high, node, node]
                    else:
                        if early + low < old[0]:
                            old[0] = early + low
                            old[2] = node
                        if late + high > old[1]:
                            old[1] = late + high
                            old[3] = node
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if done != count:
        stuck = [graph.pins[n] for n in range(count) if indegree[n] > 0][:3]
        raise Miss("combinational loop through %s" % ", ".join("%s/%s" % pin for pin in stuck))
    return arrival


def trace(graph, arrival, node, key, late):
    steps = []
    while node is not None:
        steps.append(graph.pins[node])
        node = arrival[node][key][3 if late else 2]
    return list(reversed(steps))


# CHECKS

def allowance_between(first, second, allowance):
    if first["name"] == second["name"]:
        return allowance["one clock"]
    trees = {first["tree"], second["tree"]}
    if all(t.startswith("pll:") for t in trees) and len(trees) == 1:
        return allowance["two outputs of one PLL"]
    if "divided" in trees and all(t == "divided" or t.startswith("pll:") for t in trees):
        return allowance["a PLL output and a divided edge clock"]
    return None


def hold_checks(checks, arrival, allowance, periods):
    results = []
    misses = []
    for check in checks:
        capture = check["clock"]
        slot = arrival[check["node"]] or {}
        for key, (early, late, _, _) in slot.items():
            name, edge, via = key
            if name != capture["name"]:
                continue
            separation = 0.0
            if edge != capture["edge"]:
                if name not in periods:
                    misses.append("no period for %s, needed for its opposite-edge paths" % name)
                    continue
                separation = periods[name] / 2
            skew = allowance["one clock"]
            slack = early / 1000 - check["insertion"][0] / 1000 - check["hold"] / 1000 - skew + separation
            results.append((slack, check, key, early / 1000))
    return results, misses


def crossing_groups(checks, arrival):
    groups = collections.defaultdict(list)
    for check in checks:
        capture = check["clock"]
        for key, (early, late, _, _) in (arrival[check["node"]] or {}).items():
            name, edge, via = key
            if name == capture["name"]:
                continue
            groups[(name, edge, via, capture["name"])].append((check, key, early, late))
    return groups


# SYNCHRONIZERS

DATA_PINS = ("M", "DI")
LUT_INPUTS = ("A", "B", "C", "D")


def constant(netlist, bit):
    """An unconnected or constant bit, or the output of a LUT without inputs."""
    if bit is None or isinstance(bit, str):
        return True
    source = netlist.driver.get(bit)
    if source is None:
        return False
    info = netlist.cells[source[0]]
    if info["type"] in ("GND", "VCC"):
        return True
    return info["type"] == "TRELLIS_COMB" and source[1] == "F" and not any(
        info["connections"].get(pin) for pin in LUT_INPUTS + ("FCI", "M", "WCK"))


def data_bit(netlist, cell):
    bits = netlist.cells[cell]["connections"].get("M") or netlist.cells[cell]["connections"].get("DI") or [None]
    return bits[0]


def buffer_input(netlist, cell):
    """The one input bit of a LUT that only passes or inverts it, or None."""
    info = netlist.cells[cell]
    if info["type"] != "TRELLIS_COMB" or info["parameters"].get("MODE", "LOGIC") != "LOGIC":
        return None
    used = [bit for pin in LUT_INPUTS for bit in info["connections"].get(pin, []) if not constant(netlist, bit)]
    others = [pin for pin, bits in info["connections"].items()
              if bits and info["port_directions"].get(pin) == "input" and pin not in LUT_INPUTS]
    return used[0] if len(used) == 1 and not others else None


def data_driver(netlist, cell, pin):
    """The register output behind a register's data pin, through one buffer LUT at most."""
    bit = netlist.bit(cell, pin)
    if constant(netlist, bit):
        return None, bit
    source, port = netlist.driver.get(bit, (None, None))
    if source is not None and netlist.cells[source]["type"] == "TRELLIS_COMB":
        inner = buffer_input(netlist, source)
        if inner is None:
            return None, bit
        source, port = netlist.driver.get(inner, (None, None))
    if source is None or netlist.cells[source]["type"] != "TRELLIS_FF" or port != "Q":
        return None, bit
    return source, bit


def register_loads(netlist, cell):
    """Registers that the output of a register feeds, through one buffer LUT at most, and any other load."""
    registers = []
    other = []
    for sink, port in netlist.sinks.get(netlist.bit(cell, "Q"), []):
        kind = netlist.cells[sink]["type"]
        if kind == "TRELLIS_FF" and port in DATA_PINS:
            registers.append(sink)
        elif kind == "TRELLIS_COMB" and buffer_input(netlist, sink) is not None:
            loads = netlist.sinks.get(netlist.bit(sink, "F"), [])
            if len(loads) == 1 and netlist.cells[loads[0][0]]["type"] == "TRELLIS_FF" and loads[0][1] == "DI":
                registers.append(loads[0][0])
            else:
                other.append("%s/%s" % (sink, port))
        else:
            other.append("%s/%s" % (sink, port))
    return registers, other


def clock_of(domains, cell):
    clock = domains.get((cell, "CLK"))
    return clock["name"] if clock else None


def synchronizer_fault(netlist, domains, arrival, check, launch, capture, via, rules):
    """Why an end point of an asynchronous crossing is not the first stage the crossing tables allow, or None."""
    cell, pin = check["cell"], check["pin"]
    if via == "ram":
        return None if any(r["fifo"] for r in rules) else "crosses through LUT RAM, which only a FIFO row allows"
    if netlist.cells[cell]["type"] != "TRELLIS_FF":
        return "ends at %s/%s, which is not a register" % (cell, pin)
    sources = sorted({key[0] for key in arrival[check["node"]] if key[0] != launch})
    if sources:
        return "%s/%s is also fed from %s" % (cell, pin, ", ".join(sources))

    if pin == "LSR":
        if not any(r["reset"] for r in rules):
            return "reaches the reset pin %s/LSR, which only a reset row allows" % cell
        if netlist.cells[cell]["parameters"].get("SRMODE") != "ASYNC":
            return "reaches %s/LSR, which is a synchronous reset" % cell
        if any(r["free release"] for r in rules):
            return None
        reset = netlist.bit(cell, "LSR")
        first = cell
        if not constant(netlist, data_bit(netlist, cell)):
            pin = "M" if netlist.cells[cell]["connections"].get("M") else "DI"
            first, _ = data_driver(netlist, cell, pin)
            if first is None or netlist.bit(first, "LSR") != reset or clock_of(domains, first) != capture:
                return "reset synchronizer stage %s does not take its data from a stage of the same reset" % cell
            if not constant(netlist, data_bit(netlist, first)):
                return "first reset synchronizer stage %s has no constant data input" % first
        stages, other = register_loads(netlist, first)
        if other or any(netlist.bit(s, "LSR") != reset or clock_of(domains, s) != capture for s in stages):
            return "first reset synchronizer stage %s feeds more than the next stages" % first
        return None

    if pin not in DATA_PINS:
        return "reaches %s/%s, which is not the data input of a synchronizer" % (cell, pin)
    source, bit = data_driver(netlist, cell, pin)
    if source is None:
        return "logic between the source and the first stage %s/%s" % (cell, pin)
    if clock_of(domains, source) != launch:
        return "first stage %s/%s is fed from %s, not from a %s register" % (cell, pin, source, launch)
    stages, other = register_loads(netlist, cell)
    if other or len(stages) != 1:
        return "first stage %s feeds %s" % (cell, ", ".join(other + stages) or "nothing")
    if clock_of(domains, stages[0]) != capture:
        return "first stage %s feeds %s, which is not a %s register" % (cell, stages[0], capture)
    return None


def crossing_checks(groups, trees, related, unrelated, allowance, netlist, domains, arrival):
    rows = []
    misses = []
    seen_related = collections.Counter()
    seen_unrelated = collections.defaultdict(set)
    for (launch, edge, via, capture), paths in sorted(groups.items()):
        rules = [r for r in related if launch in r["from"] and capture in r["to"]
                 and r["via"] == via and r["edge"] == edge]
        longest = max(paths, key=lambda p: p[3] - p[0]["insertion"][1] + p[0]["setup"])
        shortest = min(paths, key=lambda p: p[2] - p[0]["insertion"][0] - p[0]["hold"])
        row = {"launch": launch, "edge": edge, "via": via, "capture": capture, "paths": len(paths),
               "longest": longest, "shortest": shortest}
        if len(rules) > 1:
            misses.append("%s to %s matches %d rows of the related table" % (launch, capture, len(rules)))
        if rules:
            rule = rules[0]
            seen_related[id(rule)] += 1
            skew = allowance_between(trees[launch], trees[capture], allowance)
            if skew is None:
                misses.append("%s and %s are listed as related but come from unrelated trees" % (launch, capture))
                skew = 0.0
            check, key, early, late = longest
            row["long"] = (late / 1000 - check["insertion"][1] / 1000,
                           rule["setup"] - check["setup"] / 1000 - skew)
            check, key, early, late = shortest
            row["short"] = (early / 1000 - check["insertion"][0] / 1000,
                            check["hold"] / 1000 + skew - rule["hold"])
            row["rule"] = rule["signals"]
            row["ok"] = row["long"][0] <= row["long"][1] and row["short"][0] >= row["short"][1]
            if not row["ok"]:
                misses.append("%s to %s (%s) misses its bound" % (launch, capture, rule["signals"]))
        else:
            rules = [r for r in unrelated
                     if launch in r["from"] and capture in r["to"]
                     or r["both"] and launch in r["to"] and capture in r["from"]]
            if rules:
                for rule in rules:
                    seen_unrelated[id(rule)].add((launch, capture))
                row["rule"] = "; ".join(r["signals"] for r in rules)
                faults = {}
                for check, key, early, late in paths:
                    place = (check["cell"], check["pin"])
                    if place not in faults:
                        faults[place] = synchronizer_fault(netlist, domains, arrival, check, launch, capture,
                                                           via, rules)
                faults = sorted(f for f in faults.values() if f)
                row["synchronizers"] = len({p[0]["cell"] for p in paths})
                row["ok"] = not faults
                for fault in faults:
                    misses.append("%s to %s (%s): %s" % (launch, capture, row["rule"], fault))
            else:
                row["rule"] = "not listed"
                row["ok"] = False
                misses.append("%s %s to %s%s is in the netlist but in no table"
                              % (edge, launch, capture, " through LUT RAM" if via == "ram" else ""))
        rows.append(row)

    for rule in related:
        if not seen_related[id(rule)]:
            misses.append("related crossing %s to %s (%s) is not in the netlist"
                          % (",".join(rule["from"]), ",".join(rule["to"]), rule["signals"]))
            continue
        for launch in rule["from"]:
            for capture in rule["to"]:
                if (launch, rule["edge"], rule["via"], capture) not in groups:
                    misses.append("related crossing %s to %s (%s) is not in the netlist"
                                  % (launch, capture, rule["signals"]))
    for rule in unrelated:
        seen = seen_unrelated[id(rule)]
        wanted = [(a, b) for a in rule["from"] for b in rule["to"]]
        if rule["both"]:
            wanted += [(b, a) for a, b in wanted]
        missing = [pair for pair in wanted if pair not in seen]
        if not seen or missing:
            for launch, capture in missing or [(",".join(rule["from"]), ",".join(rule["to"]))]:
                misses.append("asynchronous crossing %s to %s (%s) is not in the netlist"
                              % (launch, capture, rule["signals"]))
    return rows, misses


# REPORT

def short(pin):
    cell, port = pin
    return "%s/%s" % (cell if len(cell) <= 70 else "..." + cell[-67:], port)


def print_path(graph, arrival, check, key, late):
    steps = trace(graph, arrival, check["node"], key, late)
    print("      from %s" % short(steps[0]))
    print("      to   %s" % short(steps[-1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="run folder with routed.json, report.json, nextpnr.log")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the reloaded SDF")
    parser.add_argument("--chapter", type=pathlib.Path, default=CHAPTER)
    parser.add_argument("--clocking", type=pathlib.Path, default=CLOCKING)
    args = parser.parse_args()
    run = args.run.resolve()
    work = args.work or ROOT / "build" / "routed-check" / (run.parent.name + "-" + run.name)
    work.mkdir(parents=True, exist_ok=True)

    misses = []
    try:
        # INPUTS
        related, unrelated, allowance, periods = load_specification(args.chapter, args.clocking)
        known = set(periods)
        for rule in related + unrelated:
            known.update(rule["from"] + rule["to"])
        for name in ("routed.json", "report.json", "nextpnr.log"):
            if not (args.run / name).is_file():
                raise Miss("%s: missing" % (args.run / name))
        log = (args.run / "nextpnr.log").read_text(errors="replace")
        if "Routing complete" not in log:
            raise Miss("nextpnr.log: routing did not complete")
        netlist = Netlist(args.run / "routed.json")
        speed = netlist.settings.get("arch.speed", "").strip()
        sdf_path, origin = write_sdf(args.run, work, netlist)
        interconnect, sdf_cells = read_sdf(sdf_path)
        try:
            report = json.loads((args.run / "report.json").read_text())
        except (OSError, ValueError) as error:
            raise Miss("report.json: %s" % error)
        compared = verify_sdf(report, interconnect)
        ram_delay = trellis_ram_clock_to_out(speed)
        print("routed run  %s" % args.run)
        print("delays      %s (%s), %d arcs, %d critical path arcs match the nextpnr report"
              % (sdf_path, origin, len(interconnect), compared))
        print("LUT RAM     write clock to read data %d to %d ps from %s" % ram_delay)

        # GRAPH
        graph, seeds, checks, domains, unclocked = build(netlist, interconnect, sdf_cells, ram_delay, known)
        trees = {}
        for clock in domains.values():
            trees.setdefault(clock["name"], clock)
            if not clock["known"]:
                misses.append("clock %s is in no table of the specification" % clock["name"])
        misses = sorted(set(misses))
        if unclocked:
            misses.append("%d cells have a clock pin with no clock, first %s"
                          % (len(unclocked), sorted(unclocked)[0]))
        arrival = propagate(graph, seeds)
        compared = verify_arrival(report, graph, arrival, seeds, origin.startswith("reloaded"))
        print("arrivals    %d endpoint arrivals match the nextpnr report" % compared)
    except (Miss, OSError, ValueError, KeyError) as error:
        print("routed check: FAIL, %s" % error)
        return 1

    # UNTIMED ENDPOINTS
    checked = {check["node"] for check in checks}
    untimed = collections.Counter()
    for node in graph.sinks:
        if not graph.arcs[node] and arrival[node] and node not in checked:
            cell, pin = graph.pins[node]
            # nextpnr ends a carry chain in a cell of its own without timing arcs
            if cell.startswith("$nextpnr_CCU2C") and not sdf_cells[cell]["paths"]:
                continue
            untimed["%s %s" % (netlist.cells[cell]["type"], re.sub(r"\d+$", "", pin))] += 1
    print("untimed     %s" % (", ".join("%s (%d)" % item for item in sorted(untimed.items())) or "none"))

    # HOLD
    results, hold_misses = hold_checks(checks, arrival, allowance, periods)
    misses += sorted(set(hold_misses))
    print()
    print("HOLD WITHIN ONE CLOCK (uncertainty %.2f ns)" % allowance["one clock"])
    print("  %-14s %9s %12s %11s" % ("clock", "checks", "worst (ns)", "misses"))
    by_clock = collections.defaultdict(list)
    for result in results:
        by_clock[result[2][0]].append(result)
    for name in sorted(by_clock):
        entries = by_clock[name]
        failed = sum(1 for r in entries if r[0] < 0)
        print("  %-14s %9d %12.3f %11d" % (name, len(entries), min(r[0] for r in entries), failed))
        if failed:
            misses.append("%d hold misses on %s" % (failed, name))
    if not results:
        misses.append("no hold endpoint found")
    by_type = collections.defaultdict(list)
    for slack, check, key, early in results:
        kind = netlist.cells[check["cell"]]["type"]
        by_type["LUT RAM write" if check["pin"].startswith(("WD", "WAD", "WRE")) else kind].append(slack)
    print("  by cell: %s" % ", ".join("%s %d (worst %.3f)" % (kind, len(slacks), min(slacks))
                                        for kind, slacks in sorted(by_type.items())))
    print("  worst paths:")
    for slack, check, key, early in sorted(results, key=lambda r: r[0])[:WORST]:
        print("    slack %6.3f ns  arrival %6.3f ns  hold %5.3f ns  %s %s"
              % (slack, early, check["hold"] / 1000, key[1], key[0]))
        print_path(graph, arrival, check, key, False)

    # CROSSINGS
    groups = crossing_groups(checks, arrival)
    rows, crossing_misses = crossing_checks(groups, trees, related, unrelated, allowance, netlist, domains, arrival)
    misses += crossing_misses
    print()
    print("CROSSINGS (uncertainty: %s)" % ", ".join("%s %.2f ns" % item for item in allowance.items()))
    print("  %-28s %-12s %5s %8s %8s %9s %8s  %s"
          % ("launch", "capture", "ends", "longest", "limit", "shortest", "limit", "signals"))
    for row in rows:
        launch = "%s %s%s" % (row["launch"], row["edge"][:3], " RAM" if row["via"] == "ram" else "")
        if "long" in row:
            figures = "%8.3f %8.3f %9.3f %8.3f" % (row["long"] + row["short"])
        else:
            check, key, early, late = row["longest"]
            first, key, early, _ = row["shortest"]
            figures = "%8.3f %8s %9.3f %8s" % ((late - check["insertion"][1]) / 1000, "-",
                                               (early - first["insertion"][0]) / 1000, "-")
        print("  %-28s %-12s %5d %s  %s%s" % (launch, row["capture"], row["paths"], figures,
                                             row["rule"], "" if row["ok"] else "  MISS"))
    print("  longest related paths:")
    for row in rows:
        if "long" in row:
            check, key, early, late = row["longest"]
            print("    %s to %s, %.3f ns" % (row["launch"], row["capture"], row["long"][0]))
            print_path(graph, arrival, check, key, True)

    print()
    for miss in misses:
        print("miss: %s" % miss)
    if misses:
        print("routed check: FAIL, %d misses" % len(misses))
        return 1
    print("routed check: PASS, %d hold checks, %d crossings" % (len(results), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
