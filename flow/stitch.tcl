# Scan chains stitched by place after a rough placement
source flow/setup.tcl
read_db $results/6_grid.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -overflow 0.2

set block [ord::get_db_block]

# The clock port that drives a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk hclk}} { error "scan flop [$inst getName] has no clock port ($clock)" }
    dict lappend flops $clock $inst
    dict set domain $inst $clock
}

# A flop that takes D straight from a flop of the other domain is a synchronizer's first stage, which no chain
# may end on.
proc first_stage {inst domain} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]}
}

# Place of a flop along the scan axis and across it: bands run across the axis, loops along it
proc scan_along {inst} {
    expr {$::scan_axis eq "y" ? [lindex [$inst getLocation] 0] : [lindex [$inst getLocation] 1]}
}
proc scan_across {inst} {
    expr {$::scan_axis eq "y" ? [lindex [$inst getLocation] 1] : -[lindex [$inst getLocation] 0]}
}

# A chain runs east along the upper half of its band and back west along the lower half, so that both
# ends lie near the scan pins on the west edge; with the scan pins on the south edge (scan_axis x), north along
# the west half of its band and back south along the east half.
proc loop_order {insts} {
    set by_y [lsort -integer -index 0 [lmap inst $insts { list [scan_across $inst] $inst }]]
    set middle [expr {[llength $by_y] / 2}]
    set lower [lmap item [lrange $by_y 0 [expr {$middle - 1}]] { lindex $item 1 }]
    set upper [lmap item [lrange $by_y $middle end] { lindex $item 1 }]
    set east [lsort -integer -index 0 [lmap inst $upper { list [scan_along $inst] $inst }]]
    set west [lsort -integer -decreasing -index 0 [lmap inst $lower { list [scan_along $inst] $inst }]]
    lmap item [concat $east $west] { lindex $item 1 }
}

# Chains 0 to 14 take the core flops in bands across the scan axis (south to north, or east to west with scan_axis
# x), chain 15 the AHB flops.
set by_y [lsort -integer -index 0 [lmap inst [dict get $flops clk] { list [scan_across $inst] $inst }]]
set by_y [lmap item $by_y { lindex $item 1 }]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_y] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_y] / $core_chains - 1}]
    lappend chains [loop_order [lrange $by_y $first $last]]
}
lappend chains [loop_order [dict get $flops hclk]]

# Removes the constant drivers left behind a scan output
proc remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]]} break
        set input [expr {[$inst findITerm A] eq "NULL" ? "NULL" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set report [open $reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
    # End on a flop that is no synchronizer stage
    set tail [llength $chain]
    while {[first_stage [lindex $chain end] $domain]} {
        set chain [linsert [lrange $chain 0 end-1] [incr tail -2] [lindex $chain end]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_dead $old
    $scan_out connect $net

    puts $report [format "chain %2d  %-4s  %5d flops  from %s to %s" $index \
        [dict get $domain [lindex $chain 0]] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

write_db $results/7_stitch.odb
write_def $results/7_stitch.def
