#!/bin/bash
source "$(dirname "$0")/../common.sh"

# Phi losers whose kills are decided before their handoff, one Icarus run per
# set of cases: fast kills of late-killed killers, losers of one stamp,
# cases with candidates in phase 1, three and four losers of one stamp,
# losers of one or two better sharers that are late-killed, and chains of
# late-killed sharers decided one candidate at a time
top=tb_filter_port
sources=("$TB/$top.sv" "$RTL/core/chamber_back_phi.v" "$RTL/core/chamber_filter.v"
         "$RTL/core/global_coords.v" "$RTL/core/late_kill_table.v" "$RTL/core/output_scheduler.v"
         "$RTL/core/tile_select.v")
sets=(fast shared dense stamp sharers chains)

# At most three runs at once
for set in "${sets[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n || true
    done
    out=$BUILD/$set
    mkdir -p "$out"
    rm -f "$out"/*.log
    if iverilog -g2012 -o "$out/tb.vvp" -s $top -P$top.SET=\"${set^^}\" -P$top.ROM_DIR=\"$RTL/rom/\" \
            "${sources[@]}" >"$out/icarus_build.log" 2>&1; then
        (cd "$out" && vvp -n tb.vvp) >"$out/icarus.log" 2>&1 &
    else
        echo "ERROR icarus build" >"$out/icarus.log"
        head -20 "$out/icarus_build.log"
    fi
done
wait

# KNOWN MISSES
# The cases in known_misses.txt fail on the present RTL (README, known
# issues). A set passes when the cases that fail are exactly the listed
# ones that it runs, each of them is reported, and every error belongs to
# a failing case. A listed case that passes fails the set, so that the list
# is kept true.
status=0
for set in "${sets[@]}"; do
    log=$BUILD/$set/icarus.log
    ran=$(grep -oP '^CASE \K.*' "$log" | sort -u || true)
    expected=$(grep -xF -f "$TB/known_misses.txt" <<<"$ran" || true)
    failing=$(grep -oP '^FAIL case \K.*(?= \(\d+ errors\)$)' "$log" | sort -u || true)
    if [ -z "$expected" ]; then
        check_result "filter port $set icarus" "$log" || status=1
        continue
    fi
    result=$(grep -E '^RESULT ' "$log" | tail -1 || true)
    errors=$(grep -oP '^RESULT fail errors=\K\d+' "$log" || echo none)
    case_errors=$({ grep -oP '^FAIL case .* \(\K\d+(?= errors\)$)' "$log" || true; } |
                  awk '{ sum += $1 } END { print sum + 0 }')
    if [ -z "$ran" ] || [ "$failing" != "$expected" ] || [ "$errors" != "$case_errors" ]; then
        echo "FAIL filter port $set icarus: ${result:-no RESULT line}"
        echo "    failing cases outside the list:"
        comm -23 <(echo "$failing") <(echo "$expected") | head -20
        echo "    listed cases that pass:"
        comm -13 <(echo "$failing") <(echo "$expected") | head -20
        status=1
        continue
    fi
    echo "pass filter port $set icarus, with known misses ($result)"
    while read -r name; do
        echo "MISS filter port $set: $name"
    done <<<"$expected"
done
exit $status
