#!/bin/bash
# Usage: scripts/release.sh [--dry-run]
set -uo pipefail
cd "$(dirname "$0")/.."

dry_run=0
[ "${1:-}" = "--dry-run" ] && dry_run=1
out=build/release
summary=$out/summary.txt
misses=()

# CLEAN CHECKOUT
if [ -n "$(git status --porcelain)" ]; then
    echo "release: the working tree has changes or untracked files"
    git status --short | head -20
    [ $dry_run -eq 1 ] || exit 1
fi
commit=$(git rev-parse HEAD)
rm -rf "$out"
mkdir -p "$out"
echo "release of $commit, started $(date -u '+%Y-%m-%d %H:%M UTC')" >"$summary"

# Runs one step's command into build/release/<step>/log.txt. In a dry run the
# command is only printed.
run_step() {
    local name=$1
    shift
    mkdir -p "$out/$name"
    if [ $dry_run -eq 1 ]; then
        echo "[$name] $*"
        return 0
    fi
    echo "[$name] $*" | tee -a "$out/$name/commands.txt"
    "$@" >>"$out/$name/log.txt" 2>&1
}

record() {
    local name=$1 status=$2 figures=$3
    [ $dry_run -eq 0 ] || return 0
    {
        echo
        echo "== $name: $([ "$status" -eq 0 ] && echo met || echo MISSED)"
        echo "$figures"
    } >>"$summary"
    [ "$status" -eq 0 ] || misses+=("$name")
}

# PINS
run_step pins python3 scripts/gen_lpf.py --check
record pins $? "$(tail -3 "$out/pins/log.txt" 2>/dev/null)"

# FOUR-STATE START-UP
run_step fourstate env BUILD="$out/fourstate" bash tb/fourstate/run.sh PHI THETA
record fourstate $? "$(grep -E '^(pass|FAIL)' "$out/fourstate/log.txt" 2>/dev/null)"

# NETLIST SMOKE TEST
run_step netlist env BUILD="$out/netlist" bash tb/netlist/run.sh PHI THETA
record netlist $? "$(grep -E '^(pass|FAIL)' "$out/netlist/log.txt" 2>/dev/null)"

# LINE COVERAGE
run_step coverage env BUILD="$out/coverage" bash scripts/coverage.sh
record coverage $? "$(sed -n '/^file /,$p' "$out/coverage/log.txt" 2>/dev/null)"

# FULL-LENGTH RUNS AT THE RATED INPUT
# 40,000 BX (1 ms) per image with every SL stream of the link full.
for image in PHI THETA; do
    case_dir=$out/rates/${image,,}_rate
    run_step rates python3 tb/rates/write_case.py "${image,,}" "$case_dir" --rows 40000
    status=$?
    run_step rates env TOP_BUILD="$out/rates/top" bash tb/top/run.sh --image "$image" --case "$case_dir" --jobs 2
    status=$((status | $?))
    record "rates $image" $status "$(cat "$case_dir/rate.txt" 2>/dev/null)
$(grep -E "^(pass|FAIL) +$image" "$out/rates/log.txt" 2>/dev/null)"
done

# PLACE AND ROUTE
# Four seeds of each image side by side, one nextpnr each. pnr.sh
# synthesizes into a folder shared by the seeds of an image, so the first
# seed runs alone until its nextpnr starts. nextpnr is reached through a
# wrapper that refuses every option easing timing or constraints and keeps
# the command line in the run folder.
first_seed=${SEED:-1}
seeds=("$first_seed" $((first_seed + 1)) $((first_seed + 2)) $((first_seed + 3)))
declare -A pnr_flags=([PHI]="" [THETA]="")
bin=$out/pnr/bin
mkdir -p "$bin"
nextpnr=$(command -v nextpnr-ecp5)
cat >"$bin/nextpnr-ecp5" <<EOF
#!/bin/bash
for arg in "\$@"; do
    case \$arg in
        --timing-allow-fail|--lpf-allow-unconstrained|--ignore-loops|--ignore-rel-clk|--no-tmdriv|-r|--randomize-seed)
            echo "release: nextpnr option \$arg refused"; exit 3 ;;
    esac
done
previous=""
for arg in "\$@"; do
    [ "\$previous" != --log ] || echo "$nextpnr \$*" >"\$(dirname "\$arg")/release_command.txt"
    previous=\$arg
done
exec "$nextpnr" "\$@"
EOF
chmod +x "$bin/nextpnr-ecp5"
touch "$out/pnr/start"

start_pnr() {
    local image=$1 seed=$2
    local command="bash scripts/pnr.sh $image $seed ${pnr_flags[$image]}"
    if [ $dry_run -eq 1 ]; then
        echo "[pnr] PATH=$bin:\$PATH ${command% }"
        return 0
    fi
    echo "[pnr] ${command% }" | tee -a "$out/pnr/commands.txt"
    # shellcheck disable=SC2086
    PATH="$PWD/$bin:$PATH" $command >"$out/pnr/$image-seed$seed.log" 2>&1 &
    pids["$image-$seed"]=$!
}

run_folder() {
    find build/pnr -path "*/$1-*/seed$2-*/nextpnr.log" -newer "$out/pnr/start" 2>/dev/null \
        | xargs -r ls -t | head -1 | xargs -r dirname
}

declare -A pids
for image in PHI THETA; do
    start_pnr "$image" "$first_seed"
done
if [ $dry_run -eq 0 ]; then
    for image in PHI THETA; do
        while kill -0 "${pids[$image-$first_seed]}" 2>/dev/null && [ -z "$(run_folder "$image" "$first_seed")" ]; do
            sleep 30
        done
    done
fi
for image in PHI THETA; do
    for seed in "${seeds[@]:1}"; do
        start_pnr "$image" "$seed"
    done
done

# Each image must meet every clock, hold and every crossing on the first seed
# and on one other at least, and every seed must leave its reports.
for image in PHI THETA; do
    passed=()
    figures=""
    for seed in "${seeds[@]}"; do
        [ $dry_run -eq 0 ] || continue
        wait "${pids[$image-$seed]}"
        status=$?
        run=$(run_folder "$image" "$seed")
        verdict=MISSED
        if [ -z "$run" ] || [ ! -s "$run/summary.txt" ] || [ ! -s "$run/routed_check.txt" ]; then
            verdict="MISSED, report missing"
        elif [ $status -eq 0 ] && [ -s "$run/dttp_top.bit" ]; then
            verdict=met
            passed+=("$seed")
        fi
        figures+="seed $seed: $verdict (pnr.sh exit status $status, ${run:-no run folder})
$(sed -n '/^clocks:/,$p' "$run/summary.txt" 2>/dev/null)
$(tail -3 "$run/routed_check.txt" 2>/dev/null)
"
        if [ "$seed" = "$first_seed" ] && [ "$verdict" = met ]; then
            cp "$run/dttp_top.bit" "$out/pnr/${image,,}.bit"
        fi
    done
    status=1
    if [[ " ${passed[*]} " == *" $first_seed "* ]] && [ ${#passed[@]} -ge 2 ]; then
        status=0
    fi
    record "place and route $image" $status "$figures"
done

# SUMMARY
if [ $dry_run -eq 1 ]; then
    exit 0
fi
echo >>"$summary"
if [ ${#misses[@]} -eq 0 ]; then
    echo "release: every step met" | tee -a "$summary"
    exit 0
fi
echo "release: ${#misses[@]} steps missed: ${misses[*]}" | tee -a "$summary"
exit 1
