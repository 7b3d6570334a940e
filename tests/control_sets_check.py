#!/usr/bin/env python3
"""Show that the FF control-set check fails a netlist with small synchronous
reset groups or one-FF clock enables, that the flow's folding removes them, and that the folded
netlist is sequentially equivalent to its RTL (and a broken one is not)."""

import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "control-sets"
CASE = ROOT / "tests" / "cases" / "control_sets"


def sh(command, timeout=300):
    return subprocess.run(["bash", "-c", command], cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def check(netlist, min_srst=8, min_ce=2):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "control_sets.py"), str(netlist),
                           "--min-srst", str(min_srst), "--min-ce", str(min_ce)],
                          cwd=ROOT, capture_output=True, text=True, timeout=120)


def equivalent(netlist):
    script = (CASE / "equiv.ys").read_text().replace("$GATE", str(netlist))
    path = BUILD / ("equiv-" + netlist.stem + ".ys")
    path.write_text(script)
    result = sh("yosys -q -l %s %s" % (path.with_suffix(".log"), path))
    log = path.with_suffix(".log").read_text() if path.with_suffix(".log").exists() else ""
    return result.returncode, log


def main():
    if BUILD.exists():
        shutil.rmtree(BUILD)
    BUILD.mkdir(parents=True)
    design = CASE / "srst_groups.v"
    plain, folded = BUILD / "plain.json", BUILD / "folded.json"
    result = sh("yosys -q -p 'read_verilog %s; synth_ecp5 -nowidelut -top srst_groups -json %s'" % (design, plain))
    if result.returncode:
        sys.exit("plain synthesis failed:\n" + result.stderr)
    result = sh("source scripts/ecp5_flow.sh && yosys -q -p \"read_verilog %s; $(ecp5_map srst_groups %s)\" "
                "&& ecp5_carry_cleanup %s %s" % (design, BUILD / "mapped.json", BUILD / "mapped.json", folded))
    if result.returncode:
        sys.exit("flow synthesis failed:\n" + result.stderr)

    broken = BUILD / "broken.json"
    netlist = json.loads(folded.read_text())
    luts = [cell for cell in netlist["modules"]["srst_groups"]["cells"].values() if cell["type"] == "LUT4"]
    if not luts:
        sys.exit("folded netlist has no LUT4 to break")
    init = luts[0]["parameters"]["INIT"]
    luts[0]["parameters"]["INIT"] = init[:-1] + ("1" if init[-1] == "0" else "0")
    broken.write_text(json.dumps(netlist))

    failed = 0
    cases = [
        ("plain synth_ecp5, 8 one-FF resets", check(plain, min_ce=1).returncode, 1),
        ("plain synth_ecp5, 8 one-FF enables", check(plain, min_srst=1).returncode, 1),
        ("flow with reset folding", check(folded).returncode, 0),
        ("folded netlist equivalent to RTL", equivalent(folded)[0], 0),
        ("broken LUT not equivalent", equivalent(broken)[0], 1),
    ]
    kept = check(folded).stdout
    cases.append(("shared 16-FF clear keeps its LSR", 0 if "1 LSR signals" in kept else 1, 0))
    for name, status, want in cases:
        ok = status == want
        print("%-36s exit %d  %s" % (name, status, "ok" if ok else "WRONG"))
        failed += not ok
    print("control-set check test: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
