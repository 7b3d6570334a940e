#!/usr/bin/env python3
"""Route the crossing test design and show that the routed check passes it and fails bad cases."""

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "routed-check" / "test"
CASE = ROOT / "tests" / "cases" / "crossings"
SOURCES = ["rtl/shell/clocking.v", "rtl/shell/reset_sync.v", "rtl/link/bx_buffer.v",
           "tests/cases/crossings/crossings_top.v"]
TIME_BASE = ["rtl/shell/clocking.v", "rtl/shell/reset_sync.v", "rtl/shell/bx_counter.v",
             "tests/cases/crossings/time_base_top.v"]


def route(name, parameters, write_sdf, sources=SOURCES, top="crossings_top"):
    run = BUILD / name
    if run.exists():
        shutil.rmtree(run)
    run.mkdir(parents=True)
    subprocess.run(["yosys", "-q", "-l", str(run / "yosys.log"), "-p",
                    "read_verilog -sv %s; %s"
                    "synth_ecp5 -nowidelut -top %s -json %s"
                    % (" ".join(sources), "".join("chparam -set %s %d %s; " % (item + (top,))
                                                  for item in parameters.items()),
                       top, run / "crossings.json")],
                   cwd=ROOT, check=True, timeout=600)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
               "--lpf", str(CASE / "crossings.lpf"), "--json", str(run / "crossings.json"),
               "--placer", "static", "--seed", "1", "--threads", "2",
               "--report", str(run / "report.json"), "--detailed-timing-report",
               "--write", str(run / "routed.json"), "--log", str(run / "nextpnr.log")]
    if write_sdf:
        command += ["--sdf", str(run / "routed.sdf")]
    subprocess.run(command, cwd=ROOT, check=True, timeout=900,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return run


def check(run, work, chapter=None):
    command = [sys.executable, str(ROOT / "scripts" / "routed_check.py"), str(run), "--work", str(work)]
    if chapter is not None:
        command += ["--chapter", str(chapter)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    (work / "check.out").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def edited_chapter(name, base, old, new):
    if base.count(old) != 1:
        raise SystemExit("chapter text for case %s not found: %r" % (name, old))
    path = BUILD / (name + ".rst")
    path.write_text(base.replace(old, new))
    return path


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    good = route("good", {}, True)
    bad = route("unlisted", {"EXTRA_CROSSING": 1}, False)
    bad_synchronizer = route("bad-synchronizer", {"BAD_SYNCHRONIZER": 1}, False)
    time_base = route("time-base", {}, False, TIME_BASE, "time_base_top")

    # The assumed clock uncertainty leaves the same-edge and divider mark paths
    # of a design this small within tens of picoseconds of their bounds, so
    # every case starts from the chapter with no uncertainty.
    text = (ROOT / "doc" / "spec" / "crossings.rst").read_text()
    table = re.search(r"\.\. list-table:: Clock uncertainty\n(.*\n)*?\n(?=\S)", text)
    if table is None:
        raise SystemExit("no clock uncertainty table in the chapter")
    zero, count = re.subn(r"(\n     - )\d+\.\d+\n", r"\g<1>0.00\n", table.group(0))
    if count != 3:
        raise SystemExit("expected three clock uncertainty rows, found %d" % count)
    base = text.replace(table.group(0), zero)
    chapter = BUILD / "no-uncertainty.rst"
    chapter.write_text(base)

    row = re.search(r"     - core-to-framer buffer, per group\n.*\n     - 8\.33 ns setup, 150 ns hold\n", base)
    if row is None:
        raise SystemExit("core-to-framer row not found in the crossing tables")
    # The bound must be below any routed path through the LUT RAM (its write
    # clock to read data alone is 0.71 ns), since the routes vary from run to
    # run: a 3 ns bound once passed at 2.93 ns.
    tight_setup = edited_chapter("tight-setup", base, row.group(0),
                                 row.group(0).replace("8.33 ns setup", "1.00 ns setup"))
    tight_hold = edited_chapter("tight-hold", base, "   * - one clock\n     - 0.00\n",
                                "   * - one clock\n     - 1.50\n")
    absent = edited_chapter("absent-crossing", base,
                            "   * - ``bx_clk_p``\n     - ``sys_clk``\n",
                            "   * - ``tx_clk``\n     - ``eth_rx_clk``\n     - spare\n     - none\n"
                            "   * - ``bx_clk_p``\n     - ``sys_clk``\n")
    no_report = BUILD / "no-report"
    if no_report.exists():
        shutil.rmtree(no_report)
    no_report.mkdir()
    for name in ("routed.json", "nextpnr.log", "routed.sdf"):
        shutil.copy(good / name, no_report / name)

    # Each wanted line must appear, and every miss must be one of them.
    cases = [
        ("good design", good, chapter, 0, [r"^routed check: PASS"]),
        ("unlisted crossing", bad, chapter, 1, [r"^miss: posedge tx_clk to rx_clk is in the netlist but in no table"]),
        ("setup bound too tight", good, tight_setup, 1,
         [r"^miss: core_clk to tx_clk \(core-to-framer buffer, per group\) misses its bound"]),
        ("hold allowance too large", good, tight_hold, 1, [r"^miss: \d+ hold misses on "]),
        ("listed crossing absent", good, absent, 1,
         [r"^miss: asynchronous crossing tx_clk to eth_rx_clk \(spare\) is not in the netlist"]),
        ("bad synchronizers", bad_synchronizer, chapter, 1,
         [r"^miss: rx_clk to bx_ref \(pattern phase lead of group 0\): first stage \S+ feeds ",
          r"^miss: sys_clk to core_clk \(register bus; core reset\): logic between the source "
          r"and the first stage "]),
        ("report missing", no_report, chapter, 1, [r"^routed check: FAIL, .*report.json: missing"]),
    ]
    failed = 0
    for name, run, chapter, want_status, want_lines in cases:
        work = BUILD / ("check-" + re.sub(r"\W+", "-", name))
        work.mkdir(exist_ok=True)
        status, output = check(run, work, chapter)
        misses = [line for line in output.splitlines() if line.startswith("miss: ")]
        ok = (status == want_status and all(re.search(line, output, re.M) for line in want_lines)
              and all(any(re.match(want, line) for want in want_lines) for line in misses))
        print("%-26s exit %d  %s" % (name, status, "ok" if ok else "WRONG, see %s" % (work / "check.out")))
        failed += not ok

    # The BX counter alone shows only some rows, so its run fails on the
    # absent ones. Its own three crossings into bx_ref must be listed and
    # confirmed, and no other miss may name a synchronizer.
    work = BUILD / "check-time-base"
    work.mkdir(exist_ok=True)
    status, output = check(time_base, work, chapter)
    confirmed = [r"^  rx_clk pos +bx_ref .* pattern phase lead of group 0$",
                 r"^  sys_clk pos +bx_ref .* count alignment request and its done flag$",
                 r"^  bx_ref pos +sys_clk .* count alignment request and its done flag$"]
    misses = [line for line in output.splitlines() if line.startswith("miss: ")]
    ok = (all(re.search(line, output, re.M) for line in confirmed)
          and all(re.match(r"^miss: (related|asynchronous) crossing .* is not in the netlist$", line)
                  for line in misses))
    print("%-26s exit %d  %s" % ("BX counter synchronizers", status,
                                  "ok" if ok else "WRONG, see %s" % (work / "check.out")))
    failed += not ok
    print("routed check test: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
