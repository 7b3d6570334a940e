#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

image=${1:?image PHI or THETA}
out=build/synth/$image
mkdir -p "$out"
mapfile -t sources < <(python3 scripts/sources.py rtl)
source scripts/ecp5_flow.sh

# SYNTHESIS
# Yosys 0.69 runs opt_clean on several threads for modules of over about
# 20,000 cells, and crashed there on the flattened phi image. One thread
# avoids it.
export YOSYS_MAX_THREADS=1
yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv -Irtl -Irtl/rom ${sources[*]}
    chparam -set IMAGE \"$image\" dttp_top
    $(ecp5_map dttp_top "$out/synth.json")
    tee -o $out/stat.txt stat"
ecp5_carry_cleanup "$out/synth.json" "$out/dttp_top.json"
# FF CONTROL SETS
python3 scripts/control_sets.py "$out/dttp_top.json" --min-srst "$ECP5_MIN_SRST" --min-ce "$ECP5_MIN_CE" > "$out/control_sets.txt" \
    || { cat "$out/control_sets.txt"; exit 1; }
head -1 "$out/control_sets.txt"

# PACK AND SHELL REGIONS
# The shell floorplan classifies the packed cells and stops before placement.
SHELL_REGIONS_CHECK=1 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/dttp.lpf \
    --json "$out/dttp_top.json" --pre-place constraints/floorplan_shell.py --log "$out/pack.log" \
    > "$out/shell_regions.txt" || status=$?
grep "^shell regions\|^  \|^ERROR" "$out/shell_regions.txt" || true
[ "${status:-0}" -eq 0 ] || exit 1
grep -q "check passed" "$out/shell_regions.txt" || { echo "shell region check did not run"; exit 1; }
grep -A30 "Device utilisation" "$out/pack.log" | head -40
