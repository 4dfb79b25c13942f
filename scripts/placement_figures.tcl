# Figures of a placed layout for the run records (plan, section Release 1.4): the half-perimeter wire length of the
# nets between each bank group (its fetch unit and interpolator) and the centre units (u_cand, u_seq, u_cost,
# u_decide), and the peak cell density in square bins of the free core. GROUP_LAYOUT names the database,
# GROUP_CENTRE may name other centre units. The report goes to standard output, and the script fails when a group
# has no such net, so that a renamed unit cannot pass as an empty figure.
source flow/setup.tcl
read_db $::env(GROUP_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set total {}
set longest {}
set centre [expr {[info exists ::env(GROUP_CENTRE)] ? $::env(GROUP_CENTRE) : {u_cand u_seq u_cost u_decide}}]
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

# Cell density in bins of bin um: placed cell area (no fill, decap or taps) over the bin's area outside the macros
# and their halos; bins with less than half their area free are left out.
set bin 10.0
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set columns [expr {int(ceil(([$core xMax] / $dbu - $x0) / $bin))}]
set rows [expr {int(ceil(([$core yMax] / $dbu - $y0) / $bin))}]
proc overlap {a0 a1 b0 b1} { expr {max(0.0, min($a1, $b1) - max($a0, $b0))} }
array set used {}
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] / $dbu}]
    set by0 [expr {[$box yMin] / $dbu}]
    set bx1 [expr {[$box xMax] / $dbu}]
    set by1 [expr {[$box yMax] / $dbu}]
    if {[$master isBlock]} {
        lappend blocked [list [expr {$bx0 - $macro_halo}] [expr {$by0 - $macro_halo}] [expr {$bx1 + $macro_halo}] [expr {$by1 + $macro_halo}]]
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || ![$inst isPlaced]} continue
    set column [expr {min($columns - 1, max(0, int((($bx0 + $bx1) / 2 - $x0) / $bin)))}]
    set row [expr {min($rows - 1, max(0, int((($by0 + $by1) / 2 - $y0) / $bin)))}]
    set key $column,$row
    set used($key) [expr {([info exists used($key)] ? $used($key) : 0.0) + ($bx1 - $bx0) * ($by1 - $by0)}]
}
set peak 0.0
set bins 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set cx0 [expr {$x0 + $column * $bin}]
        set cy0 [expr {$y0 + $row * $bin}]
        set free [expr {$bin * $bin}]
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            set free [expr {$free - [overlap $cx0 [expr {$cx0 + $bin}] $bx0 $bx1] * [overlap $cy0 [expr {$cy0 + $bin}] $by0 $by1]}]
        }
        if {$free < $bin * $bin / 2} continue
        incr bins
        set density [expr {([info exists used($column,$row)] ? $used($column,$row) : 0.0) / $free}]
        if {$density > $peak} {
            set peak $density
            set where [format "(%.0f, %.0f)" $cx0 $cy0]
        }
    }
}
if {!$bins} {
    puts "FAIL density: no bin of the core is free"
    incr failed
} else {
    puts [format "density: peak %.1f%% in the %.0f um bin at %s um, over %d bins" [expr {100 * $peak}] $bin $where $bins]
}
puts [expr {$failed ? "PLACEMENT FIGURES FAILED" : "PLACEMENT FIGURES DONE"}]
exit [expr {$failed ? 1 : 0}]
