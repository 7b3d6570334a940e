#!/bin/bash
source "$(dirname "$0")/../common.sh"
command -v verilator >/dev/null || { echo "FAIL missing tool: verilator"; exit 1; }

# Both units take the same stimulus, and the matcher also takes the collision
# sets. Each set runs in Icarus (four-state) and in Verilator.
status=0

simulate() {
    local name=$1 folder=$2 icarus=$3 verilated=$4
    if [ -f "$icarus" ]; then
        (cd "$folder" && vvp -n "$icarus") >"$folder/icarus.log" 2>&1 || true
    else
        echo "ERROR icarus build" >"$folder/icarus.log"
    fi
    check_result "$name icarus" "$folder/icarus.log" || status=1
    (cd "$folder" && "$verilated") >"$folder/verilator.log" 2>&1 || true
    check_result "$name verilator" "$folder/verilator.log" || status=1
}

for unit in matcher refit; do
    out=$BUILD/$unit
    mkdir -p "$out"
    rm -f "$out/tb.vvp"
    python3 "$ROOT/model/vectors/matcher.py" "$out" --unit "$unit"
    if [ $unit = matcher ]; then
        top=tb_matcher
        sources=("$TB/tb_matcher.sv" "$RTL/core/matcher.v" "$RTL/core/tile_select.v")
        params=()
    else
        top=tb_match_refit
        sources=("$TB/tb_match_refit.sv" "$RTL/core/chamber_match_refit.v" "$RTL/core/matcher.v"
                 "$RTL/core/chamber_refit.v" "$RTL/core/chamber_fit_rom.v" "$RTL/core/tile_select.v")
        params=(ROM_DIR "\"$RTL/rom/\"")
    fi

    iverilog -g2012 -o "$out/tb.vvp" -s $top ${params:+-P$top.${params[0]}=${params[1]}} "${sources[@]}" \
        >"$out/icarus_build.log" 2>&1 || head -5 "$out/icarus_build.log"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
        ${params:+-G${params[0]}=${params[1]}} -Mdir "$out/verilator" "${sources[@]}" >"$out/verilator_build.log" 2>&1 \
        || { echo "FAIL $unit: verilator build"; tail -20 "$out/verilator_build.log"; exit 1; }
    simulate "$unit" "$out" "$out/tb.vvp" "$out/verilator/V$top"

    # COLLISION SETS
    if [ $unit = matcher ]; then
        sets=$(python3 -c "import sys; sys.path.insert(0, '$ROOT/model/vectors'); import matcher; print(len(matcher.COLLISION_SETS))")
        for ((number = 0; number < sets; number++)); do
            folder=$BUILD/matcher_collisions$number
            mkdir -p "$folder"
            python3 "$ROOT/model/vectors/matcher.py" "$folder" --collisions $number
            simulate "matcher collisions $number" "$folder" "$out/tb.vvp" "$out/verilator/V$top"
        done
    fi
done
exit $status
