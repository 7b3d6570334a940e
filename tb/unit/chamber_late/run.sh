#!/bin/bash
source "$(dirname "$0")/../common.sh"
rm -f "$BUILD"/*.log

sources=("$TB/tb_chamber_late.sv" "$RTL/core/chamber_back_phi.v" "$RTL/core/chamber_filter.v"
    "$RTL/core/global_coords.v" "$RTL/core/late_kill_table.v" "$RTL/core/output_scheduler.v"
         "$RTL/core/tile_select.v")

if iverilog -g2012 -o "$BUILD/chamber_late.vvp" -s tb_chamber_late -Ptb_chamber_late.ROM_DIR=\"$RTL/rom/\" \
        "${sources[@]}" >"$BUILD/build.log" 2>&1; then
    (cd "$BUILD" && vvp -n chamber_late.vvp) >"$BUILD/chamber_late.log" 2>&1 || true
else
    echo "ERROR icarus build" >"$BUILD/chamber_late.log"
    head -20 "$BUILD/build.log"
fi
check_result "phi chamber filter against a late-killed sharer" "$BUILD/chamber_late.log"
