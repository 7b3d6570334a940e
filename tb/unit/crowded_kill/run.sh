#!/bin/bash
source "$(dirname "$0")/../common.sh"

# Theta third item beside two held items that the late-kill table names
top=tb_crowded_kill
sources=("$TB/$top.sv" "$RTL/core/chamber_back_theta.v" "$RTL/core/theta_select.v"
         "$RTL/core/global_coords.v" "$RTL/core/late_kill_table.v" "$RTL/core/output_scheduler.v"
         "$RTL/core/tile_select.v")

rm -f "$BUILD"/*.log
if iverilog -g2012 -o "$BUILD/tb.vvp" -s $top -P$top.ROM_DIR=\"$RTL/rom/\" "${sources[@]}" \
        >"$BUILD/icarus_build.log" 2>&1; then
    (cd "$BUILD" && vvp -n tb.vvp) >"$BUILD/icarus.log" 2>&1 || true
else
    echo "ERROR icarus build" >"$BUILD/icarus.log"
    head -20 "$BUILD/icarus_build.log"
fi
grep -E '^FAIL case' "$BUILD/icarus.log" | head -20 || true
check_result "crowded kill theta icarus" "$BUILD/icarus.log"
