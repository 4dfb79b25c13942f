# Scan chains ordered along the clock tree, once it stands (release 1.2)
# Each chain keeps its flops, its first and its last. In between, the flops of one leaf net follow each other, so
# that a scan hop and its hold check start and end below one leaf buffer, with neither skew nor derate between
# branches. Leaves follow the chain's loop: east along the upper half of its band, back west along the lower half
# (with scan_axis x, north along the west half and back south along the east half).

# Next scan inputs and scan output ports on a net, behind buffers and inverter pairs
proc order_successors {net {inverted 0}} {
    set pins {}
    set ports [expr {$inverted ? {} : [$net getBTerms]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            if {!$inverted} { lappend pins $iterm }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
            lassign [order_successors [[$inst findITerm Y] getNet] $flip] more_pins more_ports
            lappend pins {*}$more_pins
            lappend ports {*}$more_ports
        }
    }
    list $pins $ports
}

# Buffers and inverters left without a load, back to the first cell that still has one
proc order_remove_dead {net} {
    upvar removed removed
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

proc order_point {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Along and across the scan axis, as the stitch stage loops (flow/stitch.tcl)
    expr {$::scan_axis eq "y" ? [list $x $y] : [list $y [expr {-$x}]]}
}

set order_report [open $reports/scan_order.rpt w]
puts $order_report [format "%-6s %6s %7s %12s %12s" chain flops leaves "hops before" "hops after"]
set removed 0
set total_before 0
set total_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # The chain as stitched
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        lassign [order_successors $net] pins ports
        if {[llength $pins] != 1} break
        set next [[lindex $pins 0] getInst]
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {[llength $pins] || [lsearch -exact [lmap port $ports { $port getName }] "scan_out\[$chain\]"] < 0} {
        error "scan order: chain $chain stops after [llength $flops] flops short of scan_out\[$chain\]"
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set inner [lrange $flops 1 end-1]

    # Leaves of the inner flops, each placed in the east or west half of the loop by its middle
    set ys [lsort -integer [lmap inst $flops { lindex [order_point $inst] 1 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set leaves {}
    foreach inst $inner {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set east {}
    set west {}
    dict for {leaf insts} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [order_point $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $insts]}]
        set y [expr {$sum_y / [llength $insts]}]
        if {$y >= $middle} {
            lappend east [list $x [lsort -integer -index 0 [lmap inst $insts { list [lindex [order_point $inst] 0] $inst }]]]
        } else {
            lappend west [list $x [lsort -integer -decreasing -index 0 [lmap inst $insts { list [lindex [order_point $inst] 0] $inst }]]]
        }
    }
    set order [list $first]
    foreach group [concat [lsort -integer -index 0 $east] [lsort -integer -decreasing -index 0 $west]] {
        foreach item [lindex $group 1] { lappend order [lindex $item 1] }
    }
    lappend order $last

    # Hops that change leaf, before and after
    set before 0
    set after 0
    foreach list [list $flops $order] counter {before after} {
        set previous ""
        foreach inst $list {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} { incr $counter }
            set previous $leaf
        }
    }

    # Stitch again: every scan input but the first's leaves its net, dead buffers go, and each scan input joins
    # the output of the flop before it.
    set left {}
    foreach inst [lrange $flops 1 end] {
        set iterm [$inst findITerm SI]
        lappend left [[$iterm getNet] getName]
        $iterm disconnect
    }
    foreach name $left { order_remove_dead [$block findNet $name] }
    set previous $first
    foreach inst [lrange $order 1 end] {
        set output [$previous findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$previous getName]_scan"]
            $output connect $net
        }
        [$inst findITerm SI] connect $net
        set previous $inst
    }
    puts $order_report [format "%-6d %6d %7d %12d %12d" $chain [llength $flops] [dict size $leaves] $before $after]
    incr total_before $before
    incr total_after $after
}
puts $order_report [format "scan order: hops that change leaf %d before, %d after; %d buffers and inverters removed" \
    $total_before $total_after $removed]
close $order_report
puts [format "scan order: hops that change leaf %d before, %d after; %d buffers and inverters removed" \
    $total_before $total_after $removed]
