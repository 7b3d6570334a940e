#!/bin/bash
source "$(dirname "$0")/../common.sh"
rm -f "$BUILD"/*.log

sources=("$TB/tb_late_align.sv" "$RTL/shell/supervisor.v" "$RTL/shell/bx_counter.v" "$RTL/shell/reset_sync.v"
    "$RTL/shell/clocking.v" "$RTL/sim/EHXPLLL.v" "$RTL/sim/ECLKSYNCB.v" "$RTL/sim/ECLKBRIDGECS.v" "$RTL/sim/CLKDIVF.v")

if iverilog -g2012 -o "$BUILD/late_align.vvp" -s tb_late_align "${sources[@]}" >"$BUILD/build.log" 2>&1; then
    (cd "$BUILD" && vvp -n late_align.vvp +pll_lock=typ +clkdivf_start=random) >"$BUILD/late_align.log" 2>&1 || true
else
    echo "ERROR icarus build" >"$BUILD/late_align.log"
    head -20 "$BUILD/build.log"
fi
check_result "late group 0 alignment" "$BUILD/late_align.log"
