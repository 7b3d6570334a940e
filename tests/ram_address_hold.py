#!/usr/bin/env python3
"""Route a design of LUT RAMs with and without the RAM address hold repair and compare write address hold."""

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "ram-address-hold"
CASE = ROOT / "tests" / "cases" / "ram_hold"
REPAIR = ROOT / "constraints" / "ram_address_hold.py"
sys.path.insert(0, str(ROOT / "scripts"))
import routed_check  # noqa: E402


def route(name, netlist, repair):
    run = BUILD / name
    if run.exists():
        shutil.rmtree(run)
    run.mkdir(parents=True)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
               "--lpf", str(CASE / "ram_hold.lpf"), "--json", str(netlist),
               "--placer", "static", "--seed", "1",
               "--report", str(run / "report.json"), "--detailed-timing-report",
               "--write", str(run / "routed.json"), "--sdf", str(run / "routed.sdf"),
               "--log", str(run / "nextpnr.log")]
    if repair:
        command += ["--pre-route", str(REPAIR)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    (run / "stdout.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit("nextpnr failed on %s, see %s" % (name, run / "stdout.txt"))
    return run, result.stdout


def tile(netlist, cell):
    match = re.match(r"X(\d+)/Y(\d+)/", netlist.cells[cell]["attributes"].get("NEXTPNR_BEL", ""))
    if not match:
        raise SystemExit("%s has no placement" % cell)
    return int(match.group(1)), int(match.group(2))


def write_address_hold(run):
    """Worst hold slack on a LUT RAM write address, and the number of those paths that start in the RAM's tile."""
    related, unrelated, allowance, periods = routed_check.load_specification(routed_check.CHAPTER,
                                                                             routed_check.CLOCKING)
    netlist = routed_check.Netlist(run / "routed.json")
    interconnect, sdf_cells = routed_check.read_sdf(run / "routed.sdf")
    ram_delay = routed_check.trellis_ram_clock_to_out(netlist.settings.get("arch.speed", "").strip())
    graph, seeds, checks, domains, unclocked = routed_check.build(netlist, interconnect, sdf_cells, ram_delay,
                                                                  set(periods))
    arrival = routed_check.propagate(graph, seeds)
    results, misses = routed_check.hold_checks(checks, arrival, allowance, periods)
    if misses or unclocked:
        raise SystemExit("hold check of %s: %s" % (run.name, misses or sorted(unclocked)[:3]))
    worst = None
    inside = 0
    for slack, check, key, early in results:
        if not check["pin"].startswith("WAD"):
            continue
        source = routed_check.trace(graph, arrival, check["node"], key, False)[0][0]
        inside += tile(netlist, source) == tile(netlist, check["cell"])
        worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise SystemExit("no write address hold check in %s" % run.name)
    return worst, inside


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / "ram_hold.json"
    subprocess.run(["yosys", "-q", "-l", str(BUILD / "yosys.log"), "-p",
                    "read_verilog -sv %s; synth_ecp5 -top ram_hold_top -json %s"
                    % (CASE / "ram_hold_top.v", netlist)], cwd=ROOT, check=True, timeout=600)

    plain, _ = route("plain", netlist, False)
    repaired, output = route("repaired", netlist, True)
    plain_worst, plain_inside = write_address_hold(plain)
    repaired_worst, repaired_inside = write_address_hold(repaired)
    moved = len(re.findall(r"^RAM address hold: moved ", output, re.M))
    print("plain route     worst write address hold slack %6.3f ns, %3d paths from inside the RAM tile"
          % (plain_worst, plain_inside))
    print("repaired route  worst write address hold slack %6.3f ns, %3d paths from inside the RAM tile, %d FFs moved"
          % (repaired_worst, repaired_inside, moved))

    # The plain route must show the miss, or the case no longer tests the repair.
    failures = []
    if plain_worst >= 0 or plain_inside == 0:
        failures.append("the plain route has no write address hold miss from inside a RAM tile")
    if moved == 0 or repaired_inside:
        failures.append("the repair left %d paths inside a RAM tile after moving %d FFs" % (repaired_inside, moved))
    if repaired_worst < 0:
        failures.append("the repaired route misses write address hold by %.3f ns" % -repaired_worst)
    for failure in failures:
        print("FAIL: " + failure)
    print("RAM address hold test: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
