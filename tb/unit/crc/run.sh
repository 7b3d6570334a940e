#!/bin/bash
source "$(dirname "$0")/../common.sh"

python3 "$TB/gen.py" "$BUILD"
iverilog -g2012 -o "$BUILD/tb_crc.vvp" "$TB/tb_crc.sv" "$RTL/link/crc4.v"
(cd "$BUILD" && vvp -n tb_crc.vvp) >"$BUILD/sim.log" 2>&1 || true
check_result crc "$BUILD/sim.log"
