#!/bin/bash
source "$(dirname "$0")/../common.sh"

# Phi losers whose kills are decided before their handoff, one Icarus run per
# set of cases: fast kills of late-killed killers, losers of one stamp, and
# cases with candidates in phase 1
top=tb_filter_port
sources=("$TB/$top.sv" "$RTL/core/chamber_back_phi.v" "$RTL/core/chamber_filter.v"
         "$RTL/core/global_coords.v" "$RTL/core/late_kill_table.v" "$RTL/core/output_scheduler.v")
sets=(fast shared dense)

for set in "${sets[@]}"; do
    out=$BUILD/$set
    mkdir -p "$out"
    rm -f "$out"/*.log
    if iverilog -g2012 -o "$out/tb.vvp" -s $top -P$top.SET=\"${set^^}\" -P$top.ROM_DIR=\"$RTL/rom/\" \
            "${sources[@]}" >"$out/icarus_build.log" 2>&1; then
        (cd "$out" && vvp -n tb.vvp) >"$out/icarus.log" 2>&1 &
    else
        echo "ERROR icarus build" >"$out/icarus.log"
        head -20 "$out/icarus_build.log"
    fi
done
wait

status=0
for set in "${sets[@]}"; do
    grep -E '^FAIL case' "$BUILD/$set/icarus.log" | head -20 || true
    check_result "filter port $set icarus" "$BUILD/$set/icarus.log" || status=1
done
exit $status
