#!/bin/bash
# Usage: tb/netlist/run.sh [--netlist FILE.json] [PHI|THETA ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/netlist}
given=""
if [ "${1:-}" = "--netlist" ]; then
    given=$2
    shift 2
fi
images=("$@")
[ $# -gt 0 ] || images=(PHI THETA)
for tool in yosys yosys-config verilator python3; do
    command -v $tool >/dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] || { echo "FAIL no ECP5 cell models in $cells"; exit 1; }
mapfile -t sources < <(python3 scripts/sources.py rtl)
source scripts/ecp5_flow.sh

status=0
for image in "${images[@]}"; do
    out=$build/$image
    mkdir -p "$out"
    start=$SECONDS

    # SYNTHESIS
    # The same map and carry clean-up as the image build, written out as a
    # Verilog netlist.
    export YOSYS_MAX_THREADS=1
    json=${given:-$out/dttp_top.json}
    if [ -z "$given" ]; then
        rm -f "$json"
        yosys -q -l "$out/yosys.log" -p "
            read_verilog -sv -Irtl -Irtl/rom ${sources[*]}
            chparam -set IMAGE \"$image\" dttp_top
            $(ecp5_map dttp_top "$out/synth.json")" >/dev/null \
            && ecp5_carry_cleanup "$out/synth.json" "$json"
    fi
    if [ ! -s "$json" ] || ! yosys -q -p "read_json $json; write_verilog -noattr $out/dttp_top_netlist.v" \
            >"$out/write.log" 2>&1; then
        echo "FAIL $image: no netlist ($out)"
        status=1
        continue
    fi

    # BUILD
    # Yosys's ECP5 cell models are read from its install folder, except its
    # DP16KD, which is a black box there. The block RAM and the multiplier
    # take the project's models, the clocking and I/O primitives the models
    # of rtl/sim with the bench's own DELAYF.
    mapfile -t models < <(python3 scripts/sources.py sim | grep -v '/DELAYF\.v$')
    printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' >"$out/yosys_cells.v"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
            --x-assign unique --x-initial unique +define+NETLIST -I"$cells" \
            --top-module tb_top -GIMAGE="\"$image\"" \
            -CFLAGS -O0 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
            -j "${JOBS:-2}" --Mdir "$out/obj" -o tb_top \
            "$out/yosys_cells.v" tb/netlist/dp16kd_model.v tb/unit/dsp_check/mult18x18d_model.v \
            "${models[@]}" tb/top/DELAYF.v "$out/dttp_top_netlist.v" tb/top/tb_top.sv \
            >"$out/build.log" 2>&1; then
        echo "FAIL $image: build failed ($out/build.log)"
        grep -m 10 '%Error' "$out/build.log"
        status=1
        continue
    fi

    # RUN
    # The image's clean case, as the top-level bench runs it.
    log=$out/run.log
    timeout 1800 "$out/obj/tb_top" +case="tests/cases/${image,,}_clean" +mode=case \
        +verilator+seed+1 +verilator+rand+reset+2 >"$log" 2>&1
    code=$?
    summary=$(grep '^tb_top ' "$log" | tail -1)
    if [ $code -eq 0 ] && [[ "$summary" == "tb_top PASS"* ]]; then
        echo "pass $image $((SECONDS - start))s: ${summary#tb_top }"
    else
        echo "FAIL $image $((SECONDS - start))s: ${summary:-no result line, exit status $code}"
        grep -m 10 'ERROR' "$log"
        status=1
    fi
done
exit $status
