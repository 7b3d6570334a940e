#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")"
out=../../build/ghost/formal
rtl=../../rtl/core/sl_ghost_filter.v
mkdir -p "$out"
rm -f "$out"/*.log

# PLANTED FAULTS
# share: the entering segment is blind to the segment one cycle ahead of it.
# late: a kill decided in the cycle its victim leaves is not reported as late.
python3 - "$rtl" "$out" <<'PY'
import sys
source, out = sys.argv[1], sys.argv[2]
text = open(source).read()
faults = {
    "planted_share.v": ("&& |window_top;", "&& |window_top && !s2_own[s];"),
    "planted_late.v": ("line_valid[LAST-1] & release_next[k]", "line_valid[LAST] & release_id[4:0] == k"),
}
for name, (site, fault) in faults.items():
    if text.count(site) != 1:
        sys.exit("ghost check: planted fault site for %s not found" % name)
    open("%s/%s" % (out, name), "w").write(text.replace(site, fault))
PY

# The checks run side by side, one core each. A check that runs out of
# time leaves no verdict and fails.
timeout 600 sby -f -d "$out/bmc" ghost.sby bmc > "$out/bmc.log" 2>&1 &
for fault in share late; do
    timeout 600 sby -f -d "$out/planted_$fault" ghost.sby planted_$fault > "$out/planted_$fault.log" 2>&1 &
done

simulate() {
    local name=$1 source=$2
    shift 2
    iverilog -g2012 -o "$out/$name.vvp" -s ghost_random_tb "$@" \
        ghost_random_tb.v ghost_reference.v "$source"
    timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log"
}
simulate full "$rtl" -P ghost_random_tb.CYCLES=200000 &
simulate reduced "$rtl" -P ghost_random_tb.CYCLES=100000 -P ghost_random_tb.HISTORY=8 \
    -P ghost_random_tb.TAG_BITS=3 -P ghost_random_tb.CHI2_BITS=2 -P ghost_random_tb.SEED=7 &
simulate traffic_late "$out/planted_late.v" -P ghost_random_tb.CYCLES=20000 &
wait || true

verdict() {
    grep -E -x "PASS|FAIL" "$out/$1.log" || echo "no verdict"
}
status=0

# BOUNDED EQUIVALENCE
if ! grep -q "DONE (PASS, rc=0)" "$out/bmc.log"; then
    tail -20 "$out/bmc.log"
    echo "ghost check: bounded equivalence failed or undecided, see $out/bmc.log" >&2
    status=1
fi
for fault in share late; do
    if ! grep -q "DONE (FAIL, rc=2)" "$out/planted_$fault.log"; then
        tail -20 "$out/planted_$fault.log"
        echo "ghost check: planted $fault fault not caught, see $out/planted_$fault.log" >&2
        status=1
    fi
done

# RANDOM TRAFFIC
for name in full reduced; do
    if [ "$(verdict $name)" != PASS ]; then
        head -8 "$out/$name.log"
        echo "ghost check: $name traffic mismatch or no verdict" >&2
        status=1
    fi
done
if [ "$(verdict traffic_late)" != FAIL ]; then
    echo "ghost check: planted late fault not caught" >&2
    status=1
fi

[ $status -eq 0 ] || exit 1
echo "ghost check: bounded equivalence and random traffic pass, planted faults caught"
