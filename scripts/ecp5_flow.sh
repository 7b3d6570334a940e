# Shared Yosys flow for the ECP5 netlists: sourced by synth_pack.sh, pnr.sh
# and ooc.sh, so the image builds and the out-of-context runs map alike.

# Smallest number of FFs that may share one synchronous set/reset signal.
# nextpnr-ecp5 lets the eight FFs of a logic tile use only one LSR signal,
# so every reset signal of a few FFs blocks a tile's other FF sites. Smaller
# groups get their reset as logic in front of D instead (dfflegalize
# -minsrst). See the chapter FF control sets of the specification.
ECP5_MIN_SRST=8

# Smallest number of FFs that may share one clock enable. The two FFs of a
# slice share their enable, and router1 stalled for over an hour on the last
# few hundred arcs of a theta netlist with 737 enables of a single FF, which
# routed in 24 minutes with those enables built as logic (run record "Theta
# image, fourth place and route").
ECP5_MIN_CE=2

# The Yosys mapping commands after the design is read: ecp5_map TOP JSON
# Adders and compares take Yosys's own carry map. Our map
# (scripts/ecp5_alu_map.v) saves the nextpnr feed-in cells, but router1
# then routed the theta image about ten times slower and never finished
# the phi image; see the carry map chapter of the specification.
ecp5_map() {
    local top=$1 json=$2
    cat <<YS
synth_ecp5 -nowidelut -top $top -run begin:map_ffs
dfflegalize -minsrst $ECP5_MIN_SRST -mince $ECP5_MIN_CE -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x
synth_ecp5 -nowidelut -top $top -run map_ffs: -json $json
YS
}

# Carry clean-up of the Yosys netlist: ecp5_carry_cleanup IN OUT
ecp5_carry_cleanup() {
    local root
    root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
    python3 "$root/scripts/trim_carry_outputs.py" "$1" "${2%.json}.trimmed.json"
    python3 "$root/scripts/open_carry_inputs.py" "${2%.json}.trimmed.json" "$2"
    rm -f "${2%.json}.trimmed.json"
}
