#!/usr/bin/env python3
"""Run the CI checks in parallel and print one closing line of counts."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "ci"
WRITERS = {"tables-current"}


def checks():
    # name, command, time limit in seconds
    return [
        ("docs", "python3 scripts/check_docs.py", 120),
        ("tables-current", "python3 scripts/check_generated.py", 300),
        ("figures-current", "python3 scripts/update_figures.py --check", 900),
        ("model-tests", "python3 -m pytest -q -p no:cacheprovider model/tests", 900),
        ("lint-phi", "bash scripts/lint.sh PHI", 300),
        ("lint-theta", "bash scripts/lint.sh THETA", 300),
        ("lpf-check", "python3 scripts/gen_lpf.py --check", 120),
        ("routed-check", "python3 tests/routed_check.py", 600),
        ("reset-check", "python3 tests/reset_check.py", 120),
        ("reset-check-phi", "python3 scripts/reset_check.py PHI", 300),
        ("reset-check-theta", "python3 scripts/reset_check.py THETA", 300),
        ("alu-map", "python3 tests/alu_map_check.py", 600),
        ("control-sets", "python3 tests/control_sets_check.py", 300),
        ("ghost-formal", "bash formal/ghost/run.sh", 1200),
        ("unit-tests", "bash tb/unit/run.sh", 1200),
        ("top-tests", "bash tb/top/run.sh", 1800),
        ("synth-pack-phi", "bash scripts/synth_pack.sh PHI", 2400),
        ("synth-pack-theta", "bash scripts/synth_pack.sh THETA", 2400),
        ("planted-faults", "python3 scripts/mutate.py --ci", 2400),
    ]


def run(name, command, limit):
    log = BUILD / (name + ".log")
    start = time.time()
    with open(log, "w") as out:
        try:
            proc = subprocess.run(command, shell=True, cwd=ROOT, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=limit)
            status = "pass" if proc.returncode == 0 else "FAIL (exit %d)" % proc.returncode
        except subprocess.TimeoutExpired:
            status = "FAIL (time-out after %d s)" % limit
    return name, status, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CI_JOBS", "6")))
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    selected = [c for c in checks() if not args.only or c[0] in args.only]
    results = []
    def report(name, status, seconds, log):
        results.append((name, status))
        print("%-18s %-28s %6.0f s" % (name, status, seconds), flush=True)
        if status != "pass":
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    | " + line for line in tail), flush=True)

    # The generated-file check rewrites tables, cases and the LPF in the
    # tree, so it runs alone before the checks that read them.
    first = [c for c in selected if c[0] in WRITERS]
    for check in first:
        report(*run(*check))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run, *c) for c in selected if c not in first]
        for future in concurrent.futures.as_completed(futures):
            report(*future.result())

    failed = sum(1 for _, s in results if s != "pass")
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
