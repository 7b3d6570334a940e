#!/bin/bash
source "$(dirname "$0")/../common.sh"
command -v verilator >/dev/null || { echo "FAIL missing tool: verilator"; exit 1; }

# Each image's back end runs in Icarus (four-state) and in Verilator.
status=0
for image in phi theta; do
    out=$BUILD/$image
    top=tb_chamber_back_$image
    mkdir -p "$out"
    python3 "$ROOT/model/vectors/chamber_back.py" "$out" --image $image
    if [ $image = phi ]; then
        front=("$RTL/core/chamber_filter.v")
    else
        front=("$RTL/core/theta_select.v")
    fi
    sources=("$TB/$top.sv" "$RTL/core/chamber_back_$image.v" "${front[@]}" "$RTL/core/global_coords.v"
             "$RTL/core/late_kill_table.v" "$RTL/core/output_scheduler.v" "$RTL/core/tile_select.v")

    if iverilog -g2012 -o "$out/tb.vvp" -s $top -P$top.ROM_DIR=\"$RTL/rom/\" "${sources[@]}" >"$out/icarus_build.log" 2>&1; then
        (cd "$out" && vvp -n tb.vvp) >"$out/icarus.log" 2>&1 || true
    else
        echo "ERROR icarus build" >"$out/icarus.log"
        head -5 "$out/icarus_build.log"
    fi
    check_result "$image icarus" "$out/icarus.log" || status=1

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
        -GROM_DIR=\"$RTL/rom/\" -Mdir "$out/verilator" "${sources[@]}" >"$out/verilator_build.log" 2>&1 \
        || { echo "FAIL $image: verilator build"; tail -20 "$out/verilator_build.log"; exit 1; }
    (cd "$out" && ./verilator/V$top) >"$out/verilator.log" 2>&1 || true
    check_result "$image verilator" "$out/verilator.log" || status=1
done

# Scheduler deadline formed one cycle ahead, which the back ends' own
# deadlines hide from the benches above
out=$BUILD/scheduler_deadline
top=tb_scheduler_deadline
mkdir -p "$out"
if iverilog -g2012 -o "$out/tb.vvp" -s $top "$TB/$top.sv" "$RTL/core/output_scheduler.v" \
        "$RTL/core/late_kill_table.v" "$RTL/core/tile_select.v" >"$out/icarus_build.log" 2>&1; then
    (cd "$out" && vvp -n tb.vvp) >"$out/icarus.log" 2>&1 || true
else
    echo "ERROR icarus build" >"$out/icarus.log"
    head -5 "$out/icarus_build.log"
fi
check_result "scheduler deadline icarus" "$out/icarus.log" || status=1

# Early late-kill queries against same-cycle queries
out=$BUILD/late_kill_early
top=tb_late_kill_early
mkdir -p "$out"
sources=("$TB/$top.sv" "$RTL/core/late_kill_table.v" "$RTL/core/tile_select.v")
# Icarus takes about 17 ms per cycle here, so it runs a shorter stretch.
if iverilog -g2012 -o "$out/tb.vvp" -s $top -P $top.CYCLES=12000 "${sources[@]}" >"$out/icarus_build.log" 2>&1; then
    (cd "$out" && vvp -n tb.vvp) >"$out/icarus.log" 2>&1 || true
else
    echo "ERROR icarus build" >"$out/icarus.log"
    head -5 "$out/icarus_build.log"
fi
check_result "late-kill early icarus" "$out/icarus.log" || status=1

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top -GCYCLES=100000 \
    -Mdir "$out/verilator" "${sources[@]}" >"$out/verilator_build.log" 2>&1 \
    || { echo "FAIL late-kill early: verilator build"; tail -20 "$out/verilator_build.log"; exit 1; }
(cd "$out" && ./verilator/V$top) >"$out/verilator.log" 2>&1 || true
check_result "late-kill early verilator" "$out/verilator.log" || status=1
exit $status
