#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

image=${1:?image PHI or THETA}
out=build/synth/$image
mkdir -p "$out"
mapfile -t sources < <(python3 scripts/sources.py rtl)

# SYNTHESIS
# Yosys 0.69 runs opt_clean on several threads for modules of over about
# 20,000 cells, and crashed there on the flattened phi image. One thread
# avoids it.
export YOSYS_MAX_THREADS=1
yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv -Irtl -Irtl/rom ${sources[*]}
    chparam -set IMAGE \"$image\" dttp_top
    synth_ecp5 -nowidelut -top dttp_top -run begin:map_gates
    script scripts/ecp5_alu_map.ys
    synth_ecp5 -nowidelut -top dttp_top -run map_gates: -json $out/synth.json
    tee -o $out/stat.txt stat"
python3 scripts/trim_carry_outputs.py "$out/synth.json" "$out/trimmed.json"
python3 scripts/open_carry_inputs.py "$out/trimmed.json" "$out/dttp_top.json"

# PACK
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/dttp.lpf \
    --json "$out/dttp_top.json" --pack-only --log "$out/pack.log"
grep -A30 "Device utilisation" "$out/pack.log" | head -40
