#!/bin/bash
# Usage: tb/fourstate/run.sh [PHI|THETA ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL:-rtl}
build=${BUILD:-build/fourstate}
images=("$@")
[ $# -gt 0 ] || images=(PHI THETA)
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done
mapfile -t sources < <(python3 scripts/sources.py rtl | sed "s#^rtl/#$rtl/#")
mapfile -t models < <(python3 scripts/sources.py sim | sed "s#^rtl/#$rtl/#")

status=0
for image in "${images[@]}"; do
    log=$build/$image.log
    start=$SECONDS
    if ! iverilog -g2012 -o "$build/$image.vvp" -I"$rtl" -I"$rtl/rom" -s tb_fourstate \
            -Ptb_fourstate.IMAGE="\"$image\"" \
            "${models[@]}" "${sources[@]}" tb/fourstate/tb_fourstate.sv >"$build/$image.build.log" 2>&1; then
        echo "FAIL $image: build failed ($build/$image.build.log)"
        grep -m 5 -i error "$build/$image.build.log"
        status=1
        continue
    fi
    # The ROM files are read relative to the working directory.
    vvp -n "$build/$image.vvp" +case="tests/cases/${image,,}_clean" >"$log" 2>&1
    result=$(grep '^RESULT ' "$log" | tail -1)
    summary=$(grep 'output samples' "$log" | tail -1)
    if [[ "$result" =~ ^RESULT\ pass\ checks=[1-9] ]]; then
        echo "pass $image $((SECONDS - start))s: $summary"
    else
        echo "FAIL $image $((SECONDS - start))s: ${result:-no RESULT line} ${summary}"
        grep -m 10 '^ERROR' "$log"
        status=1
    fi
done
exit $status
