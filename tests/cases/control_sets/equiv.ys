# Sequential equivalence of the control-set test design (gold, from RTL)
# and its mapped netlist (gate, the ECP5 cells with their Yosys simulation
# models). Run by tests/control_sets_check.py with GATE set to the netlist.
read_verilog tests/cases/control_sets/srst_groups.v
proc
opt_clean
rename srst_groups gold
design -stash gold
read_json $GATE
read_verilog -lib +/lattice/cells_bb_ecp5.v
delete =A:blackbox
read_verilog -D NO_INCLUDES +/lattice/cells_sim_ecp5.v
hierarchy -top srst_groups
proc
flatten
opt_clean
rename srst_groups gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
