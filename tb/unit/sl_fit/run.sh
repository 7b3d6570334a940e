#!/bin/bash
source "$(dirname "$0")/../common.sh"
command -v verilator >/dev/null || { echo "FAIL missing tool: verilator"; exit 1; }

# Verilator runs every candidate and Icarus (four-state) the first tenth.
top=tb_sl_fit
sources=("$TB/$top.sv" "$RTL/core/sl_fit.v")
fit_table=\"$RTL/rom/sl_fit_table.hex\"
status=0

# The chi-square table function is read from the SL front pair, where the table is.
sed -n '/^ *function \[10:0\] chi2_entry/,/^ *endfunction/p' "$RTL/core/sl_front_pair.v" >"$BUILD/chi2_entry.vh"
grep -q endfunction "$BUILD/chi2_entry.vh" || { echo "FAIL sl_fit: no chi2_entry function in sl_front_pair.v"; exit 1; }

python3 "$ROOT/model/vectors/sl_fit.py" "$BUILD"

if iverilog -g2012 -I "$BUILD" -o "$BUILD/tb.vvp" -s $top -P$top.FIT_TABLE=$fit_table \
        "${sources[@]}" >"$BUILD/icarus_build.log" 2>&1; then
    (cd "$BUILD" && vvp -n tb.vvp +limit=20000) >"$BUILD/icarus.log" 2>&1 || true
else
    echo "ERROR icarus build" >"$BUILD/icarus.log"
    head -5 "$BUILD/icarus_build.log"
fi
check_result "sl_fit icarus" "$BUILD/icarus.log" || status=1

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top -I"$BUILD" \
    -GFIT_TABLE=$fit_table -Mdir "$BUILD/verilator" "${sources[@]}" >"$BUILD/verilator_build.log" 2>&1 \
    || { echo "FAIL sl_fit: verilator build"; tail -20 "$BUILD/verilator_build.log"; exit 1; }
(cd "$BUILD" && ./verilator/V$top) >"$BUILD/verilator.log" 2>&1 || true
check_result "sl_fit verilator" "$BUILD/verilator.log" || status=1
exit $status
