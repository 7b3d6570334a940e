#!/bin/bash
source "$(dirname "$0")/../common.sh"

# Directed slot cases with late kills and filter kills, one Icarus run per image.
top=tb_scheduler_kill
sources=("$TB/$top.sv"
         "$RTL/core/chamber_back_theta.v" "$RTL/core/theta_select.v"
         "$RTL/core/chamber_back_phi.v" "$RTL/core/chamber_filter.v"
         "$RTL/core/global_coords.v" "$RTL/core/late_kill_table.v" "$RTL/core/output_scheduler.v"
         "$RTL/core/tile_select.v")

for image in THETA PHI; do
    out=$BUILD/${image,,}
    mkdir -p "$out"
    if iverilog -g2012 -o "$out/tb.vvp" -s $top -P$top.IMAGE=\"$image\" -P$top.ROM_DIR=\"$RTL/rom/\" \
            "${sources[@]}" >"$out/icarus_build.log" 2>&1; then
        (cd "$out" && vvp -n tb.vvp) >"$out/icarus.log" 2>&1 &
    else
        echo "ERROR icarus build" >"$out/icarus.log"
        head -5 "$out/icarus_build.log"
    fi
done
wait

status=0
for image in theta phi; do
    check_result "scheduler_kill $image icarus" "$BUILD/$image/icarus.log" || status=1
done
exit $status
