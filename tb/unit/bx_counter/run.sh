#!/bin/bash
source "$(dirname "$0")/../common.sh"
status=0
rm -f "$BUILD"/*.log

run_case() {
    local name=$1
    shift
    if iverilog -g2012 -o "$BUILD/tb_$name.vvp" -s "tb_$name" "$TB/tb_$name.sv" "$@" >"$BUILD/${name}_build.log" 2>&1; then
        (cd "$BUILD" && vvp -n "tb_$name.vvp") >"$BUILD/$name.log" 2>&1 || true
    else
        echo "ERROR icarus build" >"$BUILD/$name.log"
        head -20 "$BUILD/${name}_build.log"
    fi
    check_result "$name" "$BUILD/$name.log"
}

run_case bx_counter "$RTL/shell/bx_counter.v" "$RTL/shell/reset_sync.v" || status=1
run_case reset_sync "$RTL/shell/reset_sync.v" || status=1
run_case reset_sync_core "$RTL/shell/reset_sync.v" || status=1
exit $status
