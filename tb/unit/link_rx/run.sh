#!/bin/bash
source "$(dirname "$0")/../common.sh"

cases=(${LINK_RX_CASES:-align reset faults})
sources=("$RTL/link/link_rx.v" "$RTL/link/link_rx_logic.v" "$RTL/link/link_lane.v"
         "$RTL/sim/DELAYF.v" "$RTL/sim/IDDRX2F.v")

python3 "$TB/gen.py" "$BUILD"
iverilog -g2012 -o "$BUILD/tb_link_rx.vvp" "$TB/tb_link_rx.sv" "${sources[@]}"

for name in "${cases[@]}"; do
    (cd "$BUILD/$name" && vvp -n ../tb_link_rx.vvp >sim.log 2>&1) &
done
wait

status=0
for name in "${cases[@]}"; do
    check_result "link_rx $name" "$BUILD/$name/sim.log" || status=1
done
exit $status
