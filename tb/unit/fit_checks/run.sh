#!/bin/bash
source "$(dirname "$0")/../common.sh"
command -v yosys >/dev/null || { echo "FAIL missing tool: yosys"; exit 1; }
command -v yosys-config >/dev/null || { echo "FAIL missing tool: yosys-config"; exit 1; }

# SAT proofs of the carry chains of the laterality unit and the SL fit, and
# exhaustive checks of the narrowed fit arithmetic against the model.
fit=$RTL/core/sl_fit.v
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
# Every width and function instantiated in the RTL, with the function value
# taken from the instantiating file, is proved against its sum as CCU2C cells
# (the Yosys simulation model of the cell, under SYNTHESIS) and as the chain's
# own simulation model.
sets=()
for file in $(grep -l 'sl_carry_chain #(' "$RTL"/core/*.v); do
    instances=$(grep -c '^ *sl_carry_chain #(' "$file")
    mapfile -t found < <(sed -n 's/^ *sl_carry_chain #(\.WIDTH(\([0-9]*\)), \.FUNCTION(\([A-Z_]*\))) [a-z_]* (.*/\2 \1/p' "$file")
    if [ "${#found[@]}" -ne "$instances" ]; then
        echo "FAIL carry chains: ${#found[@]} of $instances instances in $(basename "$file") read"
        exit 1
    fi
    for entry in "${found[@]}"; do
        read -r name width <<<"$entry"
        value=$(sed -n "s/.*localparam \[15:0\] $name *= *16'h\([0-9A-Fa-f]\{4\}\);.*/\1/p" "$file")
        case $name in
            PLUS_XOR) kind=0 ;;
            SELECT_MINUS) kind=1 ;;
            *) echo "FAIL carry chains: no sum known for $name"; exit 1 ;;
        esac
        if [[ ! "$value" =~ ^[0-9A-Fa-f]{4}$ ]]; then
            echo "FAIL carry chains: no single $name in $(basename "$file")"
            exit 1
        fi
        sets+=("$value $kind $width")
    done
done
if [ ${#sets[@]} -eq 0 ]; then
    echo "FAIL carry chains: no sl_carry_chain instance under $RTL/core"
    exit 1
fi
mapfile -t sets < <(printf '%s\n' "${sets[@]}" | sort -u)

proofs=()
for entry in "${sets[@]}"; do
    read -r value kind width <<<"$entry"
    parameters="-chparam WIDTH $width -chparam FUNCTION 16'h$value -chparam KIND $kind"
    proofs+=("design -load base; hierarchy -top chain_check $parameters; proc; flatten -wb; opt_clean;
        sat -verify -prove ok 1")
done
script=$(printf '%s; ' "${proofs[@]}")
cells=$(yosys-config --datdir)/ecp5
prove "carry chains as cells" ${#proofs[@]} "read_verilog -sv -defer $fit; read_verilog $cells/common_sim.vh $cells/ccu2c_sim.vh; read_verilog -sv $TB/chain_check.v; design -save base; $script"
prove "carry chains as model" ${#proofs[@]} "read_verilog -sv -defer -nosynthesis $fit; read_verilog -sv $TB/chain_check.v; design -save base; $script"

# FIT ARITHMETIC
python3 "$TB/identities.py" "$fit" >"$BUILD/identities.log" 2>&1 || true
grep -vE '^(RESULT|ERROR)' "$BUILD/identities.log" || true
check_result "t0, slope and drift limits" "$BUILD/identities.log" || status=1
exit $status
