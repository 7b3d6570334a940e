#!/usr/bin/env python3
"""Run the reset check on small designs and show that it passes the good one and fails each bad one."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "reset-check" / "test"
CASES = ROOT / "tests" / "cases" / "reset_check"


def check(top, files):
    command = [sys.executable, str(ROOT / "scripts" / "reset_check.py"), "--top", top, "--work", str(BUILD),
               "--files"] + [str(f) for f in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    (BUILD / (top + ".out")).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    synchronizer = ROOT / "rtl" / "shell" / "reset_sync.v"

    # name, top, files, exit status, lines that must appear, pattern that every miss must match
    cases = [
        ("registered reset", "write_registered", [CASES / "write_registered.v", synchronizer], 0,
         [r"^reset check: PASS"], None),
        ("reset in write logic", "write_gated", [CASES / "write_gated.v", synchronizer], 1,
         [r"^miss: memory write slots/WR_ADDR \(clock clk\) is reached by an asynchronously asserted reset reset",
          r"^miss: memory write slots/WR_DATA \(clock clk\) is reached by an asynchronously asserted reset reset",
          r"^PATH to memory write slots/WR_ADDR"],
         r"^miss: memory write slots/WR_(ADDR|DATA) "),
        ("reset in another clock", "other_clock", [CASES / "other_clock.v", synchronizer], 1,
         [r"^miss: register held/SRST \(clock other_clk\) is reached by an asynchronously asserted reset reset",
          r"^synchronizers 1 first stages .*: reset_sync_other$"],
         r"^miss: register held/SRST "),
        ("no such top", "missing_top", [CASES / "write_registered.v", synchronizer], 1,
         [r"^reset check: FAIL, yosys failed"], None),
    ]
    failed = 0
    for name, top, files, want_status, want_lines, every_miss in cases:
        status, output = check(top, files)
        misses = [line for line in output.splitlines() if line.startswith("miss: ")]
        ok = (status == want_status
              and all(re.search(line, output, re.M) for line in want_lines)
              and (every_miss is None and not misses or every_miss is not None
                   and all(re.match(every_miss, line) for line in misses)))
        print("%-24s exit %d  %s" % (name, status, "ok" if ok else "WRONG, see %s" % (BUILD / (top + ".out"))))
        failed += not ok
    print("reset check test: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
