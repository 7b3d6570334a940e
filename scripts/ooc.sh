#!/bin/bash
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 top output_folder freq_mhz file.v..." >&2
    exit 2
fi
top=$1
out=$2
freq=$3
shift 3
for file in "$@"; do
    [ -f "$file" ] || { echo "ooc: no such file $file" >&2; exit 2; }
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/$top.json" "$out/report.json"
mapfile -t files < <(realpath "$@")

# SYNTHESIS
# Yosys 0.69 runs opt_clean on several threads for modules of over about
# 20,000 cells, and crashed there on the flattened phi image. One thread
# avoids it.
export YOSYS_MAX_THREADS=1
# The carry map script names its files from the repository root.
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/ecp5_flow.sh"
(cd "$root" && yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv ${files[*]}
    $(ecp5_map "$top" "$out/synth.json")
    tee -q -o $out/stat.txt stat")
ecp5_carry_cleanup "$out/synth.json" "$out/$top.json" > /dev/null

# PLACE AND ROUTE
# A missed target makes nextpnr exit non-zero after writing the report, so
# only a run whose errors are all frequency misses goes on to the figures.
pnr_status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$top.json" \
    --out-of-context --placer static --freq "$freq" \
    --threads "${OOC_THREADS:-1}" --seed "${OOC_SEED:-1}" \
    --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1 || pnr_status=$?
if [ "$pnr_status" -ne 0 ]; then
    if ! grep -q "^ERROR: Max frequency for clock" "$out/nextpnr.log" \
        || grep "^ERROR" "$out/nextpnr.log" | grep -v -q "^ERROR: Max frequency for clock"; then
        echo "ooc: nextpnr-ecp5 failed with status $pnr_status, see $out/nextpnr.log" >&2
        exit 1
    fi
fi

# FIGURES
python3 - "$out/report.json" "$freq" "$top" <<'PY'
import json
import sys

path, target, top = sys.argv[1], float(sys.argv[2]), sys.argv[3]
try:
    with open(path) as handle:
        report = json.load(handle)
    used = {name: entry["used"] for name, entry in report["utilization"].items()}
    clocks = report["fmax"]
except (OSError, ValueError, KeyError) as error:
    sys.exit("ooc: cannot read %s: %s" % (path, error))
if not clocks:
    sys.exit("ooc: %s names no clock" % path)

print("%s LUT %d FF %d EBR %d MULT %d" % (top, used.get("TRELLIS_COMB", 0), used.get("TRELLIS_FF", 0),
                                          used.get("DP16KD", 0), used.get("MULT18X18D", 0)))
worst = None
for clock, figures in sorted(clocks.items()):
    achieved = figures["achieved"]
    print("%s Fmax %.2f MHz (target %.2f MHz)" % (clock, achieved, target))
    worst = achieved if worst is None else min(worst, achieved)
if worst < target:
    sys.exit("ooc: %s misses %.2f MHz" % (top, target))
PY
