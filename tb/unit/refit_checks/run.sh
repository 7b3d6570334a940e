#!/bin/bash
source "$(dirname "$0")/../common.sh"
command -v yosys >/dev/null || { echo "FAIL missing tool: yosys"; exit 1; }
command -v yosys-config >/dev/null || { echo "FAIL missing tool: yosys-config"; exit 1; }

# Exhaustive SAT proofs on the chamber refit: the carry chain functions, the
# kill tests of the refit and the matcher, the output slope rounding, and
# the residual range test with its square table. A bound over the coefficient
# table checks the widths.
refit=$RTL/core/chamber_refit.v
tile=$RTL/core/tile_select.v
status=0

# Passes when Yosys ends cleanly with one SUCCESS per proof.
prove() {
    local name=$1 proofs=$2 script=$3
    local log=$BUILD/${name// /_}.log
    local code=0 found
    yosys -q -l "$log.yosys" -p "$script" >/dev/null 2>&1 || code=$?
    found=$(grep -c 'no model found: SUCCESS' "$log.yosys" || true)
    if [ $code -eq 0 ] && [ "$found" -eq "$proofs" ]; then
        echo "RESULT pass checks=$proofs" >"$log"
    else
        grep -E '^ERROR' "$log.yosys" | head -5 >"$log" || true
        echo "RESULT fail errors=$((proofs - found)) checks=$proofs" >>"$log"
    fi
    check_result "$name" "$log" || status=1
}

# CARRY CHAINS
# The functions are read from the refit and its adder. Each is proved at an
# odd and an even width, as CCU2C cells (the Yosys simulation model of the
# cell, under SYNTHESIS) and as the chain's own simulation model.
proofs=()
for function in CHAIN_PLUS_XOR:0 CHAIN_SELECT_MINUS:1 CHAIN_PLUS_SELECT:2 CHAIN_PLUS_FLIP:3 \
                CHAIN_BOTH_FLIP:4 PLUS_XOR:0; do
    name=${function%:*}
    value=$(sed -n "s/.*localparam \[15:0\] $name *= *16'h\([0-9A-Fa-f]\{4\}\);.*/\1/p" "$refit")
    if [[ ! "$value" =~ ^[0-9A-Fa-f]{4}$ ]]; then
        echo "FAIL carry chains: no single $name in chamber_refit.v"
        exit 1
    fi
    for width in 18 25; do
        parameters="-chparam WIDTH $width -chparam FUNCTION 16'h$value -chparam KIND ${function#*:}"
        proofs+=("design -load base; hierarchy -top chain_check $parameters; proc; flatten -wb; opt_clean;
            sat -verify -prove ok 1")
    done
done
script=$(printf '%s; ' "${proofs[@]}")
cells=$(yosys-config --datdir)/ecp5
prove "carry chains as cells" ${#proofs[@]} "read_verilog -sv $refit; read_verilog $cells/common_sim.vh $cells/ccu2c_sim.vh; read_verilog -sv $TB/chain_check.v; design -save base; $script"
prove "carry chains as model" ${#proofs[@]} "read_verilog -sv -nosynthesis $refit; read_verilog -sv $TB/chain_check.v; design -save base; $script"

# SLOPE ROUNDING AND RESIDUALS
# The registers under test become ports of the flattened refit. The proof runs
# two cycles from a free state and is checked in the second.
refit_flat="read_verilog -sv -nosynthesis $refit $tile; hierarchy -top chamber_refit; setattr -mod -unset keep_hierarchy; proc; flatten"
prove "slope rounding" 1 "$refit_flat; expose w:slope_f w:slope_7; read_verilog -sv $TB/slope_check.v;
    hierarchy -top slope_check; proc; flatten; opt_clean; sat -seq 2 -prove-skip 1 -verify -prove ok 1"
prove "residual range and squares" 1 "$refit_flat;
    expose w:residual_high w:residual_low w:residual_present w:oversize w:square_read;
    read_verilog -sv $TB/residual_check.v; hierarchy -top residual_check; proc; flatten; memory; opt_clean;
    sat -seq 2 -prove-skip 1 -verify -prove ok 1"

# KILL SELECTIONS
# The LUT and multiplexer cells of the synthesis branch, with the Yosys models
# of the cells, against the simulation branch.
for entry in "$tile:tile_select16" "$tile:tile_select32" "$tile:tile_kill32"; do
    file=${entry%:*}
    module=${entry##*:}
    prove "$module" 1 "read_verilog -sv $file; read_verilog $cells/common_sim.vh; hierarchy -top $module;
        select -assert-min 1 t:L6MUX21; proc; flatten; opt_clean; rename $module gate; design -stash gate;
        read_verilog -sv -nosynthesis $file; hierarchy -top $module; proc; flatten; opt_clean;
        rename $module gold; design -stash gold;
        design -copy-from gold -as gold gold; design -copy-from gate -as gate gate;
        miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter;
        sat -verify -prove-asserts miter"
done

# RESIDUAL AND SUM WIDTHS
# Bound of every residual and adder tree sum over the committed table, for hit
# values within the input rule, against the widths declared in the refit.
python3 "$TB/width_bound.py" "$refit" "$RTL/rom/chamber_fit_table.hex" >"$BUILD/width_bound.log" 2>&1 || true
grep -vE '^(RESULT|ERROR)' "$BUILD/width_bound.log" || true
check_result "residual and sum widths" "$BUILD/width_bound.log" || status=1
exit $status
