# Placed netlist for the equivalence check, without taps and scan outputs
source flow/setup.tcl
read_db $results/8_place.odb

# The scan outputs carry the chains, which the RTL does not have; the check holds scan_en at 0 and leaves
# these ports out of both designs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIVALENCE_NETLIST)
