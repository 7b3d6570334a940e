#!/bin/bash
source "$(dirname "$0")/../common.sh"

# Directed slot cases with late kills and filter kills, both back ends in one Icarus run.
top=tb_scheduler_kill
sources=("$TB/$top.sv"
         "$RTL/core/chamber_back_theta.v" "$RTL/core/theta_select.v"
         "$RTL/core/chamber_back_phi.v" "$RTL/core/chamber_filter.v"
         "$RTL/core/global_coords.v" "$RTL/core/late_kill_table.v" "$RTL/core/output_scheduler.v")

if iverilog -g2012 -o "$BUILD/tb.vvp" -s $top -P$top.ROM_DIR=\"$RTL/rom/\" "${sources[@]}" \
        >"$BUILD/icarus_build.log" 2>&1; then
    (cd "$BUILD" && vvp -n tb.vvp) >"$BUILD/icarus.log" 2>&1 || true
else
    echo "ERROR icarus build" >"$BUILD/icarus.log"
    head -5 "$BUILD/icarus_build.log"
fi
check_result "scheduler_kill icarus" "$BUILD/icarus.log"
