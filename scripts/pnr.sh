#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

image=${1:?image PHI or THETA}
seed=${2:-1}
shift 2 || true
extra=("$@")

mapfile -t sources < <(python3 scripts/sources.py rtl)
source scripts/ecp5_flow.sh

# Stages are keyed on the content of their inputs: the Yosys commands, the
# files they read, and the scripts that rewrite the netlist after them.
synth_commands() {
    cat <<YS
read_verilog -sv -Irtl -Irtl/rom ${sources[*]}
chparam -set IMAGE "$image" dttp_top
$(ecp5_map dttp_top "$1/synth.json")
tee -o $1/stat.txt stat
YS
}
key=$( (synth_commands SYNTH; cat "${sources[@]}" rtl/rom/*.hex \
    scripts/trim_carry_outputs.py scripts/open_carry_inputs.py; declare -f ecp5_carry_cleanup) \
    | sha256sum | cut -c1-16)
synth=build/pnr/$image-$key
mkdir -p "$synth"

# SYNTHESIS
# Yosys 0.69 runs opt_clean on several threads for modules of over about
# 20,000 cells, and crashed there on the flattened phi image. One thread
# avoids it.
export YOSYS_MAX_THREADS=1
if [ ! -s "$synth/dttp_top.json" ]; then
    yosys -q -l "$synth/yosys.log" -p "$(synth_commands "$synth")"
    ecp5_carry_cleanup "$synth/synth.json" "$synth/dttp_top.json"
    # FF CONTROL SETS
    python3 scripts/control_sets.py "$synth/dttp_top.json" --min-srst "$ECP5_MIN_SRST" --min-ce "$ECP5_MIN_CE" > "$synth/control_sets.txt" \
        || { cat "$synth/control_sets.txt"; rm -f "$synth/dttp_top.json"; exit 1; }
    head -1 "$synth/control_sets.txt"
fi

# PLACE AND ROUTE
# The shell regions come first. The image's own regions leave out every
# cell that already has a shell region. The phi core needs nearly every
# logic site outside the shell regions, so the phi image places without
# them (README, known issues).
# The theta image also moves the FFs that address a LUT RAM from inside
# its tile before routing, because nextpnr does not repair hold
# (constraints/ram_address_hold.py).
if [ "$image" = PHI ]; then
    floorplans=(constraints/floorplan_phi.py)
    pre_route=()
else
    floorplans=(constraints/floorplan_shell.py constraints/floorplan_theta.py)
    pre_route=(--pre-route constraints/ram_address_hold.py)
fi
pre_place=()
for script in "${floorplans[@]}"; do
    pre_place+=(--pre-place "$script")
done
lpf_key=$(cat constraints/dttp.lpf "${floorplans[@]}" "${pre_route[@]:1}" | sha256sum | cut -c1-8)
placer=${PLACER:-static}
flags_key=$( (echo "$placer ${extra[*]:-}"; for arg in "${extra[@]}"; do [ ! -f "$arg" ] || cat "$arg"; done) \
    | sha256sum | cut -c1-8)
run=$synth/seed$seed-$lpf_key-$flags_key
mkdir -p "$run"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --lpf constraints/dttp.lpf --json "$synth/dttp_top.json" \
    "${pre_place[@]}" "${pre_route[@]}" \
    --placer "$placer" --seed "$seed" "${extra[@]}" \
    --report "$run/report.json" --detailed-timing-report \
    --write "$run/routed.json" --sdf "$run/routed.sdf" --textcfg "$run/dttp_top.config" \
    --log "$run/nextpnr.log" || status=$?

# A run with --no-route gives a placement and its picture only: no
# bitstream, no timing figures, no crossing and hold check.
placed_only=0
for flag in "${extra[@]}"; do
    [ "$flag" = "--no-route" ] && placed_only=1
done
if [ "$placed_only" -eq 1 ]; then
    python3 scripts/pnr_report.py "$run" --image "$image" --seed "$seed" --placed-only || status=$((${status:-0} | 4))
    python3 scripts/shell_placement.py "$run/routed.json" > "$run/shell_placement.txt" 2>&1 || status=$((${status:-0} | 8))
    tail -1 "$run/shell_placement.txt"
    exit "${status:-0}"
fi

# PACK
if [ "${status:-0}" -eq 0 ]; then
    ecppack --compress "$run/dttp_top.config" "$run/dttp_top.bit"
fi

# A missed clock target does not stop the crossing and hold check.
python3 scripts/pnr_report.py "$run" --image "$image" --seed "$seed" || status=$((${status:-0} | 4))

# CROSSINGS AND HOLD
python3 scripts/routed_check.py "$run" > "$run/routed_check.txt" 2>&1 || status=$((${status:-0} | 2))
tail -3 "$run/routed_check.txt"

# SHELL REGIONS
python3 scripts/shell_placement.py "$run/routed.json" > "$run/shell_placement.txt" 2>&1 || status=$((${status:-0} | 8))
tail -1 "$run/shell_placement.txt"
exit "${status:-0}"
