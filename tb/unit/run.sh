#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

jobs=${UNIT_JOBS:-3}
limit=${UNIT_TIME_LIMIT:-900}
results=build/unit/results
rm -rf "$results"
mkdir -p "$results"

if [ $# -gt 0 ]; then
    units=("$@")
else
    mapfile -t units < <(find tb/unit -mindepth 1 -maxdepth 1 -type d -printf '%f\n' | sort)
fi

# The longest benches start first.
slow=(chamber_back matcher_refit link_rx sl_fit sl_front refit_checks ghost_filter)
mapfile -t units < <(printf '%s\n' "${slow[@]}" | grep -Fx -f <(printf '%s\n' "${units[@]}")
                     printf '%s\n' "${units[@]}" | grep -Fxv -f <(printf '%s\n' "${slow[@]}"))
if [ ${#units[@]} -eq 0 ]; then
    echo "FAIL no unit testbench found under tb/unit"
    exit 1
fi

# RUN EACH UNIT

run_unit() {
    local unit=$1
    local log=build/unit/results/$unit.log
    local start=$SECONDS
    local status
    if [ ! -f "tb/unit/$unit/run.sh" ]; then
        echo "no run.sh in tb/unit/$unit" >"$log"
        status="FAIL (no run.sh)"
    else
        timeout "$limit" bash "tb/unit/$unit/run.sh" >"$log" 2>&1
        local code=$?
        if [ $code -eq 0 ]; then
            status="pass"
        elif [ $code -eq 124 ]; then
            status="FAIL (time-out after $limit s)"
        else
            status="FAIL (exit $code)"
        fi
    fi
    printf '%-14s %-30s %5d s\n' "$unit" "$status" $((SECONDS - start)) >"build/unit/results/$unit.status"
}
export -f run_unit
export limit

printf '%s\n' "${units[@]}" | xargs -P "$jobs" -I{} bash -c 'run_unit {}'

# SUMMARY

failed=0
for unit in "${units[@]}"; do
    status_file=$results/$unit.status
    if [ ! -f "$status_file" ]; then
        printf '%-14s %-30s\n' "$unit" "FAIL (did not run)"
        failed=$((failed + 1))
        continue
    fi
    cat "$status_file"
    grep -E '^(pass|FAIL|MISS) ' "$results/$unit.log" | sed 's/^/    /' || true
    if ! grep -q ' pass ' "$status_file"; then
        failed=$((failed + 1))
        grep -E '^(ERROR|error)' "$results/$unit.log" | head -10 | sed 's/^/    | /'
        tail -3 "$results/$unit.log" | sed 's/^/    | /'
    fi
done
echo "$((${#units[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
