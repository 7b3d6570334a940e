#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, or run every row and
fail unless a check catches each fault that is not listed as equivalent."""

import argparse
import concurrent.futures
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "planted_faults.tsv"
WORK = ROOT / "build" / "faults"
COLUMNS = ["row", "file", "line", "operator", "original", "mutated", "check", "equivalent"]

# OPERATORS
# name, pattern, replacement; applied to the first match on the drawn line
RTL_OPERATORS = [
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("lt-to-le", r"(?<![<=])<(?![<=])", "<="),
    ("gt-to-ge", r"(?<![>=\-])>(?![>=])", ">="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("plus-to-minus", r"(?<=\w|\)) \+ (?=\w|\()", " - "),
    ("minus-to-plus", r"(?<=\w|\)) - (?=\w|\()", " + "),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
    ("drop-invert", r"~(?=\w|\()", ""),
]
CONSTRAINT_OPERATORS = [
    ("io-standard", r"LVDS25?", "LVCMOS25"),
    ("io-standard", r"LVCMOS33", "LVCMOS25"),
    ("pin-letter", r",([A-H])(\d+),", lambda m: ",%s%s," % (chr(ord(m.group(1)) + 1), m.group(2))),
]

CONSTRAINT_CHECK = "python3 scripts/gen_lpf.py --check"

# CHECKS
# The check of a drawn line is the unit testbench of its file, or the
# top-level bench for the core's wiring and the top. It is looked up when
# the row runs, so a unit bench added later judges the rows already drawn;
# the table keeps the check named at the draw.
UNIT_CHECKS = [
    ("rtl/core/sl_ghost_filter.v", "bash tb/unit/ghost_filter/run.sh"),
    ("rtl/core/sl_fit", "bash tb/unit/sl_front/run.sh && bash tb/unit/sl_fit/run.sh && bash tb/unit/fit_checks/run.sh"),
    ("rtl/core/sl_laterality", "bash tb/unit/sl_front/run.sh && bash tb/unit/fit_checks/run.sh"),
    ("rtl/core/sl_grouping", "bash tb/unit/sl_front/run.sh && bash tb/unit/grouping_checks/run.sh"),
    ("rtl/core/sl_front_pair", "bash tb/unit/sl_front/run.sh && bash tb/unit/sl_fit/run.sh"),
    ("rtl/core/sl_", "bash tb/unit/sl_front/run.sh"),
    ("rtl/core/lat_table", "bash tb/unit/sl_front/run.sh"),
    ("rtl/core/matcher", "bash tb/unit/matcher_refit/run.sh"),
    ("rtl/core/chamber_refit", "bash tb/unit/matcher_refit/run.sh && bash tb/unit/refit_checks/run.sh"),
    ("rtl/core/chamber_fit_rom", "bash tb/unit/matcher_refit/run.sh"),
    ("rtl/core/chamber_match_refit", "bash tb/unit/matcher_refit/run.sh"),
    ("rtl/core/chamber_pair_phi", "bash tb/top/run.sh --quick --image PHI"),
    ("rtl/core/dttp_core", "bash tb/top/run.sh --quick"),
    ("rtl/core/", "bash tb/unit/chamber_back/run.sh"),
    ("rtl/link/link_rx", "bash tb/unit/link_rx/run.sh"),
    ("rtl/link/link_lane", "bash tb/unit/link_rx/run.sh"),
    ("rtl/link/link_tx", "bash tb/unit/link_tx/run.sh"),
    ("rtl/link/bx_buffer", "bash tb/unit/bx_buffer/run.sh"),
    ("rtl/link/crc", "bash tb/unit/crc/run.sh"),
    ("rtl/shell/supervisor", "bash tb/unit/supervisor/run.sh"),
    ("rtl/shell/bx_counter", "bash tb/unit/bx_counter/run.sh"),
    ("rtl/shell/reset_sync", "bash tb/unit/bx_counter/run.sh"),
    ("rtl/", "bash tb/top/run.sh --quick --image THETA"),
]

# The shell, the links and the top level are the same logic in both images,
# so their faults are judged on the theta image, whose bench builds and runs
# in about two thirds of the phi time.

# Checks that take longest start first.
SLOW_CHECKS = ["tb/top/", "tb/unit/matcher_refit/", "tb/unit/sl_front/", "tb/unit/ghost_filter/"]


def cost_rank(command):
    return next((rank for rank, part in enumerate(SLOW_CHECKS) if part in command), len(SLOW_CHECKS))


def check_of(relative):
    if relative.startswith("constraints/"):
        return CONSTRAINT_CHECK
    return next(command for prefix, command in UNIT_CHECKS if relative.startswith(prefix))


def candidates():
    rows = []
    rtl = sorted(p for p in (ROOT / "rtl").rglob("*.v") if "sim" not in p.parts and "stub" not in p.name)
    for path in rtl:
        for number, text in enumerate(path.read_text().splitlines(), 1):
            code = text.split("//")[0]
            for name, pattern, _ in RTL_OPERATORS:
                if re.search(pattern, code):
                    rows.append((path, number, name, check_of(str(path.relative_to(ROOT)))))
    pins = ROOT / "constraints" / "pins.csv"
    if pins.exists():
        for number, text in enumerate(pins.read_text().splitlines(), 1):
            for name, pattern, _ in CONSTRAINT_OPERATORS:
                if re.search(pattern, text):
                    rows.append((pins, number, name, CONSTRAINT_CHECK))
    return rows


def apply(text, operator):
    for name, pattern, replacement in RTL_OPERATORS + CONSTRAINT_OPERATORS:
        if name == operator:
            mutated = re.sub(pattern, replacement, text, count=1)
            if mutated != text:
                return mutated
    return None


def load():
    if not TABLE.exists():
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader((l for l in handle if not l.startswith("#")), delimiter="\t"))


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# generated by scripts/mutate.py --draw; rows are only ever added\n")
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, constraint):
    rows = load()
    pool = candidates()
    rng = random.Random(1000 + len(rows))
    if constraint:
        pool = [c for c in pool if c[3] == CONSTRAINT_CHECK]
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    added = 0
    while added < count and pool:
        path, number, operator, check = pool.pop(rng.randrange(len(pool)))
        relative = str(path.relative_to(ROOT))
        if (relative, str(number), operator) in taken:
            continue
        original = path.read_text().splitlines()[number - 1]
        rows.append(dict(row=len(rows) + 1, file=relative, line=number, operator=operator,
                         original=original.strip(), mutated=apply(original, operator).strip(),
                         check=check, equivalent="no"))
        added += 1
    save(rows)
    print("table holds %d rows" % len(rows))


def copy_tree(name):
    tree = WORK / name
    if tree.exists():
        shutil.rmtree(tree)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    for relative in tracked:
        target = tree / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / relative).is_file():
            shutil.copy2(ROOT / relative, target)
    (tree / "build").mkdir(exist_ok=True)
    return tree


def line_present(row, root=ROOT):
    lines = (root / row["file"]).read_text().splitlines(keepends=True)
    number = int(row["line"])
    return (number <= len(lines) and lines[number - 1].strip() == row["original"]
            and apply(lines[number - 1], row["operator"]) is not None)


def run_row(row):
    if not line_present(row):
        return "line gone"
    tree = copy_tree("row%s" % row["row"])
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    number = int(row["line"])
    mutated = apply(lines[number - 1], row["operator"])
    lines[number - 1] = mutated
    path.write_text("".join(lines))
    proc = subprocess.run(check_of(row["file"]), shell=True, cwd=tree, capture_output=True, text=True)
    return "caught" if proc.returncode else "missed"


def run_check(command, tree):
    proc = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True)
    return proc.returncode


def ci(jobs):
    rows = load()
    if len(rows) < 3:
        print("fewer than three planted faults in the table")
        return 1
    if not any(r["check"] == CONSTRAINT_CHECK for r in rows):
        print("no planted fault in the constraints")
        return 1

    # A check that fails on the clean tree cannot catch anything. Every run
    # works in a copy of its own, because the checks build into build/ and
    # must not meet the other CI checks there. A check whose rows have all
    # lost their line judges nothing, so it gets no clean run.
    live = [r for r in rows if line_present(r)]
    checks = sorted({check_of(r["file"]) for r in live}, key=lambda c: (cost_rank(c), c))

    # Each check runs clean first and then its rows, longest check first, so
    # that the rows take the compiled objects of the clean run from the cache.
    slots = threading.BoundedSemaphore(jobs)
    baseline, clean_seconds, outcomes, seconds = {}, {}, {}, {}

    def timed(function, *arguments):
        with slots:
            start = time.time()
            result = function(*arguments)
            return result, time.time() - start

    def chain(number, command):
        baseline[command], clean_seconds[command] = timed(run_check, command, copy_tree("baseline%d" % number))
        mine = [r for r in live if check_of(r["file"]) == command]
        with concurrent.futures.ThreadPoolExecutor(len(mine)) as pool:
            for row, (outcome, elapsed) in zip(mine, pool.map(lambda r: timed(run_row, r), mine)):
                outcomes[row["row"]], seconds[row["row"]] = outcome, elapsed

    with concurrent.futures.ThreadPoolExecutor(len(checks)) as pool:
        list(pool.map(chain, range(len(checks)), checks))
    for command in checks:
        print("baseline %-40s %-4s %5.0f s" % (command, "pass" if baseline[command] == 0 else "FAIL",
                                               clean_seconds[command]))
    for row in rows:
        if row not in live:
            outcomes[row["row"]], seconds[row["row"]] = "line gone", 0

    failed = counted = 0
    for row in rows:
        outcome = outcomes[row["row"]]
        if outcome in ("caught", "missed") and baseline.get(check_of(row["file"])) != 0:
            outcome = "no baseline"
        print("row %-3s %-40s %-14s %-10s %5.0f s  %s" % (row["row"], "%s:%s" % (row["file"], row["line"]),
                                                         row["operator"], outcome, seconds[row["row"]],
                                                         check_of(row["file"])))
        if outcome == "line gone" or row["equivalent"] != "no":
            continue
        counted += 1
        if outcome != "caught":
            failed += 1
    print("%d planted faults run, %d not caught" % (counted, failed))
    return 1 if failed or counted < 3 else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", type=int, default=0)
    parser.add_argument("--constraint", action="store_true")
    parser.add_argument("--ci", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.draw:
        draw(args.draw, args.constraint)
        return 0
    if args.ci:
        return ci(args.jobs)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
