#!/bin/bash
source "$(dirname "$0")/../common.sh"
command -v yosys >/dev/null || { echo "FAIL missing tool: yosys"; exit 1; }

# Sequential equivalence of each multiplier wrapper: the MULT18X18D branch,
# with the block model of this folder, against the behavioural branch that
# simulation runs. The proof starts from a free state, ignores the first two
# cycles while the registers fill, and holds by temporal induction.
status=0

# The registers are split into bits and merged where both branches load the
# same value on the same clock. The sign extension of the operands then folds
# away, so the two products become one cell and the induction is quick. A
# register with another clock, an enable or a reset stays apart and fails the
# structural checks.
prove() {
    local file=$1 module=$2 parameters=$3
    local name="$module ${parameters//-chparam /}"
    local log=$BUILD/${module}_${parameters//[^0-9]/_}.log
    local code=0 found
    local prep="proc; flatten; opt_clean"
    yosys -q -l "$log.yosys" -p "
        read_verilog -sv -nosynthesis $file; hierarchy -top $module $parameters; $prep
        rename $module gold; design -stash gold
        read_verilog -sv $file; read_verilog -sv $TB/mult18x18d_model.v
        hierarchy -top $module $parameters; $prep
        rename $module gate; design -stash gate
        design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
        miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter
        opt; simplemap t:\$dff; opt; wreduce; opt
        select -assert-none t:\$dff* t:\$sdff* t:\$adff* t:\$aldff* t:\$dffsr* t:\$_DFFE_* t:\$_SDFF* t:\$_DFF_N*
        select -assert-none t:\$_DFF_P_ %ci:+[C] t:\$_DFF_P_ %d w:in_clk %d
        select -assert-count 1 t:\$mul
        sat -verify -tempinduct -prove trigger 0 -seq 2 -maxsteps 8 miter" >/dev/null 2>&1 || code=$?
    found=$(grep -c 'Induction step proven: SUCCESS' "$log.yosys" || true)
    if [ $code -eq 0 ] && [ "$found" -eq 1 ]; then
        echo "RESULT pass checks=1" >"$log"
    else
        grep -E '^ERROR' "$log.yosys" | head -5 >"$log" || true
        echo "RESULT fail checks=1" >>"$log"
    fi
    check_result "$name" "$log" || status=1
}

# One proof for each parameter set instantiated in the file.
proofs=0
for entry in sl_fit:sl_fit_product chamber_refit:chamber_refit_product global_coords:global_coords_product; do
    file=$RTL/core/${entry%%:*}.v
    module=${entry#*:}
    mapfile -t sets < <(sed -n "s/.*$module #(\(\.[^;]*\)) [a-z_]* (.*/\1/p" "$file" \
        | sed 's/\.\([A-Z_]*\)(\([0-9]*\)),* */-chparam \1 \2 /g; s/ *$//' | sort -u)
    if [ ${#sets[@]} -eq 0 ]; then
        echo "FAIL $module: no instance found in $file"
        exit 1
    fi
    for parameters in "${sets[@]}"; do
        prove "$file" "$module" "$parameters"
        proofs=$((proofs + 1))
    done
done
echo "$proofs proofs"
exit $status
