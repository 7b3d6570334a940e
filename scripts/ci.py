#!/usr/bin/env python3
"""Run the CI checks in parallel and print one closing line of counts."""

import argparse
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "ci"
WRITERS = {"tables-current"}

# Every Verilator build goes through one compiler cache. The planted-fault
# copies rebuild the benches of the clean tree with one file changed, and
# Verilator splits its C++ by the source files each function depends on, so
# most of their objects come from the cache.
ENVIRONMENT = dict(os.environ)
if shutil.which("ccache"):
    ENVIRONMENT.setdefault("OBJCACHE", "ccache")
    ENVIRONMENT.setdefault("CCACHE_DIR", str(ROOT / "build" / "ccache"))


def checks():
    # name, command, time limit in seconds, cores it keeps busy
    # Longest first, so that the image syntheses start at once. The ghost
    # formal check goes ahead of the benches because its solver runs against
    # a fixed time-out of its own.
    return [
        ("tables-current", "python3 scripts/check_generated.py", 300, 1),
        ("synth-pack-phi", "bash scripts/synth_pack.sh PHI", 2400, 1),
        ("synth-pack-theta", "bash scripts/synth_pack.sh THETA", 2400, 1),
        ("planted-faults", "python3 scripts/mutate.py --ci --jobs 4", 2400, 5),
        ("ghost-formal", "bash formal/ghost/run.sh", 1200, 6),
        ("unit-tests", "UNIT_JOBS=4 bash tb/unit/run.sh", 1200, 4),
        ("top-tests", "bash tb/top/run.sh --jobs 4", 1800, 4),
        ("reset-check-phi", "python3 scripts/reset_check.py PHI", 300, 1),
        ("routed-check", "python3 tests/routed_check.py", 600, 2),
        ("ram-address-hold", "python3 tests/ram_address_hold.py", 900, 1),
        ("reset-check-theta", "python3 scripts/reset_check.py THETA", 300, 1),
        ("alu-map", "python3 tests/alu_map_check.py", 600, 1),
        ("figures-current", "python3 scripts/update_figures.py --check", 900, 3),
        ("lint-phi", "bash scripts/lint.sh PHI", 300, 1),
        ("lint-theta", "bash scripts/lint.sh THETA", 300, 1),
        ("model-tests", "python3 -m pytest -q -p no:cacheprovider model/tests", 900, 1),
        ("control-sets", "python3 tests/control_sets_check.py", 300, 1),
        ("docs", "python3 scripts/check_docs.py", 120, 1),
        ("reset-check", "python3 tests/reset_check.py", 120, 1),
        ("lpf-check", "python3 scripts/gen_lpf.py --check", 120, 1),
    ]


def run(name, command, limit):
    """Status, wall seconds, CPU seconds of the check and all it waited for, log."""
    log = BUILD / (name + ".log")
    start = time.time()
    expired = threading.Event()
    with open(log, "w") as out:
        proc = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                env=ENVIRONMENT, start_new_session=True)

        # A time-out ends the whole process group, not only the shell.
        def expire():
            expired.set()
            os.killpg(proc.pid, signal.SIGKILL)
        timer = threading.Timer(limit, expire)
        timer.start()
        _, code, usage = os.wait4(proc.pid, 0)
        timer.cancel()
        proc.returncode = os.waitstatus_to_exitcode(code)
    if expired.is_set():
        status = "FAIL (time-out after %d s)" % limit
    else:
        status = "pass" if proc.returncode == 0 else "FAIL (exit %d)" % proc.returncode
    return name, status, time.time() - start, usage.ru_utime + usage.ru_stime, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, default=int(os.environ.get("CI_CORES", "14")))
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    selected = [c for c in checks() if not args.only or c[0] in args.only]
    results = []
    lock = threading.Condition()
    start = time.time()

    def report(name, status, seconds, cpu, log):
        results.append((name, status))
        print("%-18s %-28s %6.0f s %7.0f cpu-s" % (name, status, seconds, cpu), flush=True)
        if status != "pass" and log is not None:
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    | " + line for line in tail), flush=True)

    # The generated-file check rewrites tables, cases and the LPF in the
    # tree, so it runs alone before the checks that read them.
    first = [c for c in selected if c[0] in WRITERS]
    for name, command, limit, _ in first:
        report(*run(name, command, limit))

    # The first check in list order whose cores are free starts next, so
    # short checks fill the gaps. A check wider than the whole budget
    # still starts when nothing else runs.
    pending = [c for c in selected if c not in first]
    free = [args.cores]
    running = [0]

    def worker(check):
        name, command, limit, cores = check
        try:
            outcome = run(name, command, limit)
        except OSError as error:
            outcome = name, "FAIL (%s)" % error, 0, 0, None
        with lock:
            report(*outcome)
            free[0] += cores
            running[0] -= 1
            lock.notify_all()

    threads = []
    with lock:
        while pending:
            check = next((c for c in pending if c[3] <= free[0] or running[0] == 0), None)
            if check is None:
                lock.wait()
                continue
            pending.remove(check)
            free[0] -= check[3]
            running[0] += 1
            thread = threading.Thread(target=worker, args=(check,))
            thread.start()
            threads.append(thread)
    for thread in threads:
        thread.join()

    failed = sum(1 for _, s in results if s != "pass")
    print("%d passed, %d failed in %.0f s" % (len(results) - failed, failed, time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
