# Half-perimeter wire length at placement of the nets between each bank group (its fetch unit and interpolator) and
# the centre units (u_cand, u_seq, u_cost, u_decide), for the run records (plan, section Release 1.4).
# GROUP_LAYOUT names the database; the report goes to standard output, and the script fails when a group has no
# such net, so that a renamed unit cannot pass as an empty figure.
source flow/setup.tcl
read_db $::env(GROUP_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set total {}
set longest {}
set centre {u_cand u_seq u_cost u_decide}
set groups {fwd {u_fetch_fwd u_interp_fwd} bwd {u_fetch_bwd u_interp_bwd}}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set units {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set units [lindex [split [$inst getName] .] 0] 1
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set touches_centre 0
    foreach unit $centre { if {[dict exists $units $unit]} { set touches_centre 1 } }
    if {!$touches_centre} continue
    dict for {group members} $groups {
        set touches 0
        foreach unit $members { if {[dict exists $units $unit]} { set touches 1 } }
        if {!$touches} continue
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        dict incr count $group
        dict set total $group [expr {[expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}] + $length}]
        if {![dict exists $longest $group] || $length > [dict get $longest $group]} { dict set longest $group $length }
    }
}
set failed 0
foreach group [dict keys $groups] {
    if {![info exists count] || ![dict exists $count $group]} {
        puts "FAIL group $group: no net joins it to the centre units"
        incr failed
        continue
    }
    puts [format "group %s to centre: %5d nets, %9.1f um half-perimeter, mean %6.1f um, longest %6.1f um" $group \
        [dict get $count $group] [dict get $total $group] [expr {[dict get $total $group] / [dict get $count $group]}] \
        [dict get $longest $group]]
}
puts [expr {$failed ? "GROUP WIRES FAILED" : "GROUP WIRES DONE"}]
exit [expr {$failed ? 1 : 0}]
