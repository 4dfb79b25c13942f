# Threshold recovery on the routed wires (release 1.2)
# Each logic cell on a path with slack goes one threshold slower (SLVT to LVT, then LVT to RVT) where the worst
# setup path through each of its outputs keeps the margin; a swap that breaks it is taken back at once, and at the
# end the swaps on any path left under the margin are taken back too. Cells of one size share their outline and
# pins across the thresholds, so no wire moves. The clock network, the registers (whose clock pins load the tree
# and whose setup times end paths), the spares (dont_touch) and the cells that feed the given pins (the factor
# registers' inputs, which the metal-only change lengthens by more than their reserve) are left out. Sourced by flow/finish.tcl with the routed
# database, the constraints and the extracted parasitics loaded; writes its summary into a report.

proc recovery_census {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]
            && ![regexp {^(FILL|DECAP|TAP)} [[$inst getMaster] getName]]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc recover_thresholds {margin steps report_file {kept_pins {}} {kept_loads {}}} {
    set block [ord::get_db_block]
    # Cells that drive or sit on a clock net
    set clock_cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
    foreach cell [expr {[llength $kept_pins] ? [get_fanin -to $kept_pins -only_cells] : {}}] {
        dict set clock_cells [get_full_name $cell] 1
    }
    foreach cell [expr {[llength $kept_loads] ? [get_fanout -from $kept_loads -only_cells] : {}}] {
        dict set clock_cells [get_full_name $cell] 1
    }
    set kept [expr {[dict size $clock_cells]}]
    set report [open $report_file w]
    set swapped [dict create]
    set before [recovery_census]
    set worst_before [sta::worst_slack -max]
    puts $report [format "before: %s, worst setup slack %.2f ps, margin %.1f ps" $before $worst_before $margin]
    puts $report [format "left out: %d cells on clock nets, feeding %d kept pins or fed by %d kept loads" $kept \
        [llength $kept_pins] [llength $kept_loads]]
    foreach {from to} $steps {
        set candidates {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_$from $master]} continue
            if {[regexp {^(FILL|DECAP|TAP|SDF|DFF|DHL|DLL|ICG)} $master]} continue
            set name [$inst getName]
            if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} continue
            set cell [get_cells $name]
            set pins [get_pins -of_objects $cell -filter "direction == output"]
            if {$pins eq ""} continue
            set slack 1e9
            foreach pin $pins {
                set value [get_property $pin slack_max]
                if {$value ne "INF" && $value < $slack} { set slack $value }
            }
            if {$slack < $margin} continue
            lappend candidates [list $slack $name $master]
        }
        set kept 0
        set taken_back 0
        foreach entry [lsort -real -decreasing -index 0 $candidates] {
            lassign $entry slack name master
            set new [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$to]
            set lib_cell [get_lib_cells -quiet */$new]
            if {$lib_cell eq ""} continue
            set cell [get_cells $name]
            replace_cell $cell $lib_cell
            set ok 1
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set value [get_property $pin slack_max]
                if {$value ne "INF" && $value < $margin} { set ok 0 }
            }
            if {$ok} {
                incr kept
                if {![dict exists $swapped $name]} { dict set swapped $name $master }
            } else {
                replace_cell $cell [get_lib_cells */$master]
                incr taken_back
            }
        }
        puts $report [format "%s to %s: %d candidates, %d swapped, %d taken back" $from $to [llength $candidates] \
            $kept $taken_back]
    }
    # Paths left under the margin by swaps that met it one at a time
    set restored 0
    for {set round 0} {$round < 20 && [sta::worst_slack -max] < $margin} {incr round} {
        set found 0
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                          -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
                if {[dict exists $swapped $name]} {
                    replace_cell [get_cells $name] [get_lib_cells */[dict get $swapped $name]]
                    dict unset swapped $name
                    incr restored
                    incr found
                }
            }
        }
        if {!$found} break
    }
    puts $report [format "taken back on paths under the margin: %d" $restored]
    set after [recovery_census]
    puts $report [format "after: %s, worst setup slack %.2f ps" $after [sta::worst_slack -max]]
    close $report
}
