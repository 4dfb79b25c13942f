# Placed netlist with its scan chains, without taps
source flow/setup.tcl
read_db $results/8_place.odb
write_verilog -remove_cells {TAPCELL*} $results/8_place.v
