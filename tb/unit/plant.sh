#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# unit | receiver cases | file | perl substitution
faults=(
    "link_rx   | align  | link/link_rx_logic.v | s/CRC_START = scaled_seed\(7'h7F\)/CRC_START = scaled_seed(7'h7E)/"
    "crc       |        | link/crc4.v          | s/\? 4'h3 : 4'h0/? 4'h9 : 4'h0/"
    "link_tx   |        | link/link_tx_logic.v | s/else if \(tx_phase == 2'd1\)/else if (tx_phase == 2'd0)/"
    "link_tx   |        | link/crc4.v          | s/serial = 4'hF;/serial = 4'h0;/"
    "link_tx   |        | link/link_tx_logic.v | s/oddr_d <= 16'd0;/oddr_d <= oddr_d;/"
    "link_tx   |        | link/link_tx_logic.v | s/PATTERN\[slot_phase\]/PATTERN[slot_phase + 3'd1]/"
    "bx_buffer |        | link/bx_buffer.v     | s/: \{1'b0, 12'd0, \{WIDTH\{1'b0\}\}\}/: slot_mem[wr_slot]/"
    "bx_buffer |        | link/bx_buffer.v     | s/\\\$signed\(age\) >= /\\\$signed(age) > /"
    "bx_buffer |        | link/bx_buffer.v     | s/rd_valid <= 1'b0;/rd_valid <= hit;/"
    "bx_buffer |        | link/bx_buffer.v     | s/if \(wr_phase == 2'd0\)\n(\s+slot_mem)/if (wr_phase == 2'd1)\n\$1/"
    "link_rx   | align  | link/link_rx_logic.v | s/window_count >= BAD_LIMIT/window_count > BAD_LIMIT/"
    "link_rx   | align  | link/link_rx_logic.v | s/wire \[2:0\]  bx_low = rx_bx\[2:0\] \+ 3'd1;/wire [2:0]  bx_low = rx_bx[2:0];/"
    "link_rx   | align  | link/link_rx_logic.v | s/\(run && crc_ok && pattern_ok\) \? hits\[23:0\]/run ? hits[23:0]/"
    "link_rx   | align  | link/link_rx_logic.v | s/\(frame_bits == \{5\{PATTERN\[reference_phase\]\}\}\)/(frame_bits[0] == PATTERN[reference_phase])/"
    "link_rx   | faults | link/link_rx_logic.v | s/\(delay_of\[d\] <= MAX_DELAY\)/1'b1/"
    "link_rx   | reset  | link/link_rx_logic.v | s/crc_errors     <= 16'd0;/crc_errors     <= crc_errors;/"
)

trim() { sed -e 's/^ *//' -e 's/ *$//' <<<"$1"; }

if [ $# -gt 0 ]; then
    selected=("$@")
else
    selected=($(seq 1 ${#faults[@]}))
fi

missed=0
for number in "${selected[@]}"; do
    IFS='|' read -r unit cases file change <<<"${faults[$((number - 1))]}"
    unit=$(trim "$unit")
    cases=$(trim "$cases")
    file=$(trim "$file")
    change=$(trim "$change")
    work=build/unit/plant/$number
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"
    perl -0pi -e "$change" "$work/rtl/$file"
    if cmp -s "rtl/$file" "$work/rtl/$file"; then
        echo "fault $number ($unit, $file): NOT APPLIED"
        missed=$((missed + 1))
        continue
    fi

    # the clean run of the same cases gives the errors already known
    baseline=build/unit/plant/baseline_${unit}_${cases:-all}.log
    if [ ! -f "$baseline" ]; then
        LINK_RX_CASES=$cases BUILD=$PWD/build/unit/plant/baseline_${unit}_${cases:-all} \
            bash "tb/unit/$unit/run.sh" >/dev/null 2>&1
        cat build/unit/plant/baseline_${unit}_${cases:-all}/*.log \
            build/unit/plant/baseline_${unit}_${cases:-all}/*/sim.log 2>/dev/null \
            | grep -E '^ERROR' | sort -u >"$baseline"
    fi

    if LINK_RX_CASES=$cases RTL=$PWD/$work/rtl BUILD=$PWD/$work/build bash "tb/unit/$unit/run.sh" >"$work/run.log" 2>&1; then
        echo "fault $number ($unit, $file): MISSED"
        missed=$((missed + 1))
        continue
    fi
    cat "$work"/build/*.log "$work"/build/*/sim.log 2>/dev/null | grep -E '^ERROR' | sort -u >"$work/errors.log"
    new=$(comm -23 "$work/errors.log" "$baseline" | head -1)
    if [ -z "$new" ]; then
        echo "fault $number ($unit, $file): MISSED (only known errors)"
        missed=$((missed + 1))
    else
        echo "fault $number ($unit, $file): caught, $new"
    fi
done
[ $missed -eq 0 ]
