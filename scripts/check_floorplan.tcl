# Holds a placed layout to the floorplan and scan targets; exits 1 on any miss.
# The layout is the .odb or .def named by CHECK_LAYOUT; CHECK_EDIT may name a script that spoils it first.
source flow/setup.tcl
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {ok text} {
    upvar failures failures
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}
proc um {value} { upvar dbu dbu; expr {$value / $dbu} }

# The input port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Utilization
# The plan counts placed cells with taps, without fill and decap, over the core less the macros. Sign-off
# counts the macros as cells.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^SDF} [$master getName]]} { lappend scan_flops $inst }
    if {[regexp {^DFF} [$master getName]]} { lappend plain_flops $inst }
}
set plan_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set signoff_utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$plan_utilization <= $utilization_limit}] [format "utilization %.1f%% of the core less macros (limit %.0f%%); sign-off's count %.1f%%" \
    [expr {100 * $plan_utilization}] [expr {100 * $utilization_limit}] [expr {100 * $signoff_utilization}]]

# Macros: count, orientation, north edge, halos
set banks {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $window_master && [regexp {fetch_(fwd|bwd)} $name -> direction] && [regexp {bank\D{0,4}(\d)} $name -> number]} {
        if {$bank_halves == 2} {
            # Release 1.5: each bank's low half faces its high half across the bank's pin channel.
            if {![regexp {_(lo|hi)$} $name -> half]} {
                verdict 0 "window macro $name names no half"
                continue
            }
            dict set banks $direction$number$half $inst
            set expected [expr {$half eq "lo" ? "MY" : "R0"}]
        } else {
            dict set banks $direction$number $inst
            set expected [lindex {MY R0 MY R0} $number]
        }
        if {$direction eq "bwd"} { set expected [expr {$expected eq "MY" ? "R0" : "MY"}] }
    } elseif {$master eq "fakeregfile_64x64"} {
        set expected MY
    } elseif {$master eq "fakeram7_128x64"} {
        set expected [expr {$macro_layout eq "row" ? "R0" : "MY"}]
    } else {
        verdict 0 "macro $name ($master) is not in the floorplan"
        continue
    }
    set box [$inst getBBox]
    if {$macro_layout eq "row" || $master eq $window_master} {
        set gap [um [expr {[$core yMax] - [$box yMax]}]]
        verdict [expr {[$inst getOrient] eq $expected && $gap >= 0 && $gap < 0.1}] \
            [format "%-40s %-3s (%s) top %.3f um under the core edge" $name [$inst getOrient] $expected $gap]
    } else {
        # The derivative's stores: store_inset um from the core's west edge, below the bank band and its halos
        set inset [um [expr {[$box xMin] - [$core xMin]}]]
        set top [um [$box yMax]]
        set band [expr {[um [$core yMax]] - [um [[[ord::get_db] findMaster $window_master] getHeight]] - 2 * $macro_halo}]
        verdict [expr {[$inst getOrient] eq $expected && abs($inset - $store_inset) < 0.1 && $top <= $band}] \
            [format "%-40s %-3s (%s) %.3f um from the west core edge, top at %.1f um" $name [$inst getOrient] $expected $inset $top]
    }
    set halo [$inst getHalo]
    set widths [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    verdict [expr {[tcl::mathfunc::min {*}$widths] >= round($macro_halo * $dbu)}] \
        [format "%-40s halo %s um" $name [lmap width $widths { um $width }]]
}
set window_macros [expr {8 * $bank_halves}]
verdict [expr {[dict size $banks] == $window_macros && [llength $macros] == $window_macros + 2}] \
    "[llength $macros] macros, [dict size $banks] of them window macros (want [expr {$window_macros + 2}] and $window_macros)"
if {[dict size $banks] != $window_macros} {
    puts "FLOORPLAN CHECK FAILED: window macros missing, [dict keys $banks]"
    exit 1
}

# Pin channels and mirror
# A channel lies between two banks, or where a bank is two macros, between its halves.
set pairs [expr {$bank_halves == 2 ? {0lo 0hi 1lo 1hi 2lo 2hi 3lo 3hi} : {0 1 2 3}}]
foreach direction {fwd bwd} {
    foreach {left right} $pairs {
        set boxes [lmap number [list $left $right] { [dict get $banks $direction$number] getBBox }]
        set channel [um [expr {abs([[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMin]) - [[lindex $boxes 0] getDX]}]]
        verdict [expr {abs($channel - $pin_channel) < 0.1}] [format "pin channel %s%s-%s %.2f um" $direction $left $right $channel]
    }
}
set die [$block getDieArea]
foreach number [dict keys $banks fwd*] {
    set number [string range $number 3 end]
    set forward [[dict get $banks fwd$number] getBBox]
    set backward [[dict get $banks bwd$number] getBBox]
    set offset [um [expr {[$forward xMin] + [$backward xMax] - [$die xMax]}]]
    verdict [expr {abs($offset) < 0.1}] [format "bank %s mirrored about the middle within %.3f um" $number $offset]
}

# Channel taps (release 1.5): every row piece between the halves of a bank holds a tap (design review R34).
if {$channel_taps} {
    set tap [[ord::get_db] findMaster $tap_master]
    set taps {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    foreach direction {fwd bwd} {
        foreach number {0 1 2 3} {
            set low [[dict get $banks ${direction}${number}lo] getBBox]
            set high [[dict get $banks ${direction}${number}hi] getBBox]
            set west [expr {min([$low xMax], [$high xMax]) + $halo}]
            set east [expr {max([$low xMin], [$high xMin]) - $halo}]
            set bottom [expr {[$low yMin] - $halo}]
            set pieces 0
            set tapped 0
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[$box xMin] < $west || [$box xMax] > $east || [$box yMax] <= $bottom} continue
                incr pieces
                if {[dict exists $taps [$box yMin]]} {
                    foreach span [dict get $taps [$box yMin]] {
                        lassign $span left right
                        if {$left >= [$box xMin] && $right <= [$box xMax]} {
                            incr tapped
                            break
                        }
                    }
                }
            }
            verdict [expr {$pieces > 0 && $tapped == $pieces}] \
                [format "channel %s%d: %d of %d row pieces hold a tap" $direction $number $tapped $pieces]
        }
    }
}

# Keep-outs: no row inside a macro's halo, and once the cells are legalized, no cell either. A global
# placement still has cells over the halos, which legalization moves out.
proc in_keepout {box macros reach} {
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $reach && [$box xMin] < [$keepout xMax] + $reach &&
            [$box yMax] > [$keepout yMin] - $reach && [$box yMin] < [$keepout yMax] + $reach} {
            return 1
        }
    }
    return 0
}
set reach [expr {round($macro_halo * $dbu) - 1}]
set rows 0
foreach row [$block getRows] {
    incr rows [in_keepout [$row getBBox] $macros $reach]
}
verdict [expr {$rows == 0}] "$rows rows inside a macro keep-out"
set inside 0
set off_rows 0
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    incr inside [in_keepout $box $macros $reach]
    if {([$box yMin] - [$core yMin]) % $site_height} { incr off_rows }
}
if {$off_rows} {
    puts "note $inside cells over a macro keep-out before legalization"
} else {
    verdict [expr {$inside == 0}] "$inside cells inside a macro keep-out"
}

# Pins: edge and layer by interface
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern edge_layer} $pin_edges {
        if {[regexp $pattern $name]} {
            set want $edge_layer
            break
        }
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } else {
        set edge east
    }
    if {[list $edge $layer] ne $want} {
        verdict 0 "pin $name on $edge $layer, wanted $want"
        incr misplaced
    }
    dict incr pins $edge
}
verdict [expr {![info exists misplaced]}] "pins by edge: $pins"
if {$slot eq "contrib"} {
    set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMax] / 2.0}]]
    verdict [expr {abs($offset) < 0.1}] [format "clk %.3f um from the middle of the south edge" $offset]
}

# Routing layers
set low [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[file extension $layout] eq ".odb"} {
    verdict [expr {"$low-$high" eq "M2-M7"}] "signal layers $low-$high"
}
verdict [expr {$signal_layers eq "M2-M7"}] "flow's signal layers $signal_layers"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set supply_layers([[$box getTechLayer] getName]) 1
            }
        }
    }
}
verdict [expr {[array names supply_layers] eq "M7"}] "supply pins on [array names supply_layers]"

# Scan: every chain runs from scan_in[k] to scan_out[k] through scan flops of one clock. Repair may have put
# buffers and inverter pairs between a flop and the next scan input, so the search goes through them.
proc chain_step {net index} {
    set queue [list $net]
    for {set at 0} {$at < [llength $queue] && $at < 20000} {incr at} {
        set net [lindex $queue $at]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { return [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set ends "open"
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        lassign [chain_step $net $index] kind object
        if {$kind eq "port"} {
            set ends [$object getName]
            break
        } elseif {$kind eq "flop"} {
            lappend clocks [source_port [$object findITerm CLK]]
            set net [[$object findITerm QN] getNet]
            incr length
        } else {
            break
        }
    }
    incr chained $length
    set clocks [lsort -unique $clocks]
    verdict [expr {$ends ne "open" && $length > 0 && [llength $clocks] == 1}] "chain $index: $length flops on $clocks to $ends"
}
verdict [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops in chains"
verdict [expr {[llength $plain_flops] <= 2}] "[llength $plain_flops] flops outside the chains: [lmap inst $plain_flops { $inst getName }]"
set loose 0
foreach inst $scan_flops {
    if {[source_port [$inst findITerm SE]] ne "scan_en"} { incr loose }
}
verdict [expr {$loose == 0}] "$loose scan flops not enabled by scan_en"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
