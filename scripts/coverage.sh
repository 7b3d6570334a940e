#!/bin/bash
# Usage: scripts/coverage.sh [tb/top/run.sh options]
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/coverage}
mkdir -p "$build"
for tool in verilator verilator_coverage python3; do
    command -v $tool >/dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done

# TOP-LEVEL BENCH WITH LINE COVERAGE
rm -f "$build"/*/*.dat "$build"/merged.dat "$build"/coverage.info
TOP_BUILD=$build bash tb/top/run.sh --coverage --jobs "${JOBS:-3}" "$@"
bench=$?

# MERGE AND REPORT
mapfile -t data < <(ls "$build"/*/*.dat 2>/dev/null)
if [ ${#data[@]} -eq 0 ]; then
    echo "coverage: FAIL, no coverage data in $build"
    exit 1
fi
verilator_coverage --write "$build/merged.dat" "${data[@]}" || exit 1
verilator_coverage --write-info "$build/coverage.info" "$build/merged.dat" || exit 1
mapfile -t sources < <(python3 scripts/sources.py rtl)
python3 scripts/coverage_report.py "$build/coverage.info" --threshold 90 --sources "${sources[@]}" \
    | tee "$build/report.txt"
report=${PIPESTATUS[0]}
echo "coverage from ${#data[@]} bench runs, bench exit status $bench"
[ $bench -eq 0 ] && [ "$report" -eq 0 ]
