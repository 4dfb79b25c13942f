# A placed layout with three faults that the floorplan check must find: window bank F1 turned to face
# away from its pin channel, the decision valid pin moved to the west edge, and chain 3 cut after its
# first flop.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {fetch_fwd.*bank\D{0,4}1} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

place_pin -pin_name dec_valid -layer M4 -location {0 10} -force_to_die_boundary

set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        [[$iterm getInst] findITerm SI] disconnect
        break
    }
}
