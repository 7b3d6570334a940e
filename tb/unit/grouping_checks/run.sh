#!/bin/bash
source "$(dirname "$0")/../common.sh"
command -v yosys >/dev/null || { echo "FAIL missing tool: yosys"; exit 1; }
command -v yosys-config >/dev/null || { echo "FAIL missing tool: yosys-config"; exit 1; }

# DECODE EQUIVALENCE
# The LUT4 decode of the synthesis branch, with the Yosys model of the cell,
# against the plain branch that every simulation runs. The memories are mapped
# to registers because equiv_induct has no model of a memory cell.
grouping=$RTL/core/sl_grouping.v
cells=$(yosys-config --datdir)/ecp5/common_sim.vh
log=$BUILD/decode_equivalence.log
code=0
rm -f "$log.yosys"
yosys -q -l "$log.yosys" -p "
    read_verilog -sv -nosynthesis $grouping; select -assert-none sl_grouping/t:LUT4; rename sl_grouping gold;
    read_verilog -sv $grouping; select -assert-min 12 sl_grouping/t:LUT4; rename sl_grouping gate;
    read_verilog $cells; hierarchy -check; proc; flatten -wb; memory; opt_clean;
    equiv_make gold gate equiv; hierarchy -top equiv;
    equiv_simple -seq 2; equiv_induct; equiv_status -assert" >/dev/null 2>&1 || code=$?

# Passes on a clean exit with every one of a non-zero number of cells proven.
total=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$log.yosys" 2>/dev/null | tail -1 || true)
unproven=$(sed -n 's/^ *Of those cells [0-9]* are proven and \([0-9]*\) are unproven\.$/\1/p' "$log.yosys" 2>/dev/null | tail -1 || true)
if [ $code -eq 0 ] && [ "${total:-0}" -gt 0 ] && [ "$unproven" = 0 ] \
        && grep -q 'Equivalence successfully proven!' "$log.yosys"; then
    echo "RESULT pass checks=$total" >"$log"
else
    grep -E '^ERROR|^ *Unproven ' "$log.yosys" 2>/dev/null | sed 's/^ *Unproven /ERROR unproven /' | head -5 >"$log" || true
    echo "RESULT fail unproven=${unproven:-unknown} checks=${total:-0}" >>"$log"
fi
check_result "LUT4 decode against the plain branch" "$log"
