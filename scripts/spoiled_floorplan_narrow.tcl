# The floorplan check's spoiled case for the window banks in 32-bit macros (release 1.5): the faults of
# tests/cases/spoiled_floorplan.tcl (the decision valid pin on the west edge, chain 3 cut after its first flop;
# its bank fault names the 64-bit master and finds nothing here), and two of the derivative's own: the high half
# of forward bank 1 turned to face away from its pin channel, and the taps of forward bank 0's pin channel
# removed.
source tests/cases/spoiled_floorplan.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $window_master && [regexp {fetch_fwd.*bank\D{0,4}1.*_hi$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

set low [[$block findInst u_fetch_fwd.u_bank0.u_ram_lo] getBBox]
set high [[$block findInst u_fetch_fwd.u_bank0.u_ram_hi] getBBox]
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $tap_master && [$box xMin] >= [$low xMax] && [$box xMax] <= [$high xMin]
        && [$box yMin] >= [$low yMin] - 2000} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spoiled: $removed taps removed from forward bank 0's pin channel"
