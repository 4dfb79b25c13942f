# Spare cells, sourced by the placement stage after global placement
#
# Clusters go on a grid over the free core and beside the control units, where the global placement has put
# them. Every input is tied low through the cluster's own tie cell, and the flops are leaves of their domain's
# free-running tree, stitched into a chain of that domain next to them. Once legalized, the spares are FIRM and
# the gates dont_touch, so that repair, the trees, routing and fill leave them in place. The flops stay free
# of dont_touch, because the tree builder must reach their clock pins.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

proc spare_location {inst} {
    upvar #0 dbu dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Macro keep-outs, with the halo and a margin for the cluster's own size
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo - $spare_margin}] \
        [expr {[$box yMin] / double($dbu) - $macro_halo - $spare_margin}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo + $spare_margin}] \
        [expr {[$box yMax] / double($dbu) + $macro_halo + $spare_margin}]]
}

proc spare_free {x y} {
    upvar #0 keepouts keepouts core_box core_box spare_margin margin
    lassign $core_box left bottom right top
    if {$x < $left + $margin || $x > $right - $margin || $y < $bottom + $margin || $y > $top - $margin} { return 0 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# Nearest free point within a given distance, searched in rings of half a micron
proc spare_point {x y {reach 12.0}} {
    if {[spare_free $x $y]} { return [list $x $y] }
    for {set ring 1} {$ring * 0.5 <= $reach} {incr ring} {
        set step [expr {$ring * 0.5}]
        foreach {dx dy} [list 0 [expr {-$step}] 0 $step [expr {-$step}] 0 $step 0 \
                [expr {-$step}] [expr {-$step}] $step [expr {-$step}] [expr {-$step}] $step $step $step] {
            if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
        }
    }
    return {}
}

# Cluster places
# Grid clusters first, on the free core only, then a group of clusters for each control unit at the centres of
# its cells split by x, the hclk flops beside the register file, and the fast group at the factor operand
# mux. Last, general clusters are added at the logic cell farthest from any full cluster until none is
# farther than spare_reach.
set clusters {}
lassign $core_box left bottom right top
set columns [expr {int(ceil(($right - $left) / [lindex $spare_pitch 0]))}]
set rows [expr {int(ceil(($top - $bottom) / [lindex $spare_pitch 1]))}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
        set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]
        set point [spare_point $x $y]
        if {[llength $point]} { lappend clusters [list grid $point general] }
    }
}

proc unit_cells {prefix} {
    upvar #0 block block
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend cells $inst }
    }
    return $cells
}

proc unit_centres {cells count} {
    set by_x [lsort -real -index 0 [lmap inst $cells { spare_location $inst }]]
    set centres {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $by_x] / $count}]
        set last [expr {($part + 1) * [llength $by_x] / $count - 1}]
        set sum_x 0.0
        set sum_y 0.0
        foreach point [lrange $by_x $first $last] {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set size [expr {$last - $first + 1}]
        set point [spare_point [expr {$sum_x / $size}] [expr {$sum_y / $size}] 40.0]
        if {![llength $point]} { error "spares: no free place near [expr {$sum_x / $size}] [expr {$sum_y / $size}]" }
        lappend centres $point
    }
    return $centres
}

foreach {unit count} $spare_control_units {
    foreach point [unit_centres [unit_cells $unit] $count] {
        lappend clusters [list $unit $point control]
    }
}
foreach point [unit_centres [unit_cells u_regs] $spare_hclk_clusters] {
    lappend clusters [list u_regs [list [lindex $point 0] [expr {[lindex $point 1] + 1.0}]] hclk]
}

set operand_loads {}
foreach inst [$block getInsts] {
    if {![string match {u_cand.dist_bwd*} [$inst getName]]} continue
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ne "SI"} {
            lappend operand_loads [$iterm getInst]
        }
    }
}
if {![llength $operand_loads]} { error "spares: the factor operand mux (loads of u_cand.dist_bwd) is not found" }
lappend clusters [list u_cand [lindex [unit_centres $operand_loads 1] 0] fast]

# Cover: distance of every logic cell to its nearest full cluster
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lappend logic [spare_location $inst]
}
set nearest [lrepeat [llength $logic] 1e9]
proc spare_cover {point} {
    upvar #0 logic logic nearest nearest
    lassign $point x y
    set index 0
    foreach location $logic {
        set here [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$here < [lindex $nearest $index]} { lset nearest $index $here }
        incr index
    }
}
foreach cluster $clusters {
    lassign $cluster unit point kind
    if {$kind in {general control}} { spare_cover $point }
}
while 1 {
    set farthest 0.0
    set index 0
    foreach distance $nearest {
        if {$distance > $farthest} {
            set farthest $distance
            set worst $index
        }
        incr index
    }
    if {$farthest <= $spare_reach} break
    lassign [lindex $logic $worst] x y
    set point [spare_point $x $y]
    if {![llength $point]} { error "spares: no free place near the logic cell at $x $y" }
    lappend clusters [list cover $point general]
    spare_cover $point
}

# Cells
set low_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
set spares {}
set flops {}
set index 0
foreach cluster $clusters {
    lassign $cluster unit point kind
    lassign $point x y
    set name [format "spare_%s%02d" [string index $kind 0] $index]
    set tie [odb::dbInst_create $block $low_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {cell count} [dict get $spare_mix $kind] {
        set flavour [expr {$kind eq "fast" ? "SL" : "R"}]
        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_$flavour" }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name [string tolower $cell] $copy]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect [$block findNet [expr {$kind eq "hclk" ? "hclk" : "clk"}]] }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default { $iterm connect $low }
                }
            }
            if {[string match SDF* $cell]} {
                lappend flops [list $inst [expr {$kind eq "hclk" ? "hclk" : "clk"}] $point]
            }
            lappend members $inst
        }
    }
    # A cluster starts as a column at its point, and the legalizer packs it beside the cells there.
    set offset 0
    foreach inst $members {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y + ($offset % 8) * 0.27) * $dbu)}]
        $inst setPlacementStatus PLACED
        incr offset
    }
    lappend spares {*}$members
    incr index
}

# Scan
# Each spare flop joins the chain of the nearest flop of its own domain, right behind it. Timing-driven
# placement may have buffered a flop's output, or fed the next scan input through a pair of inverters, so the
# next scan input and the scan output port are looked for behind buffers and inverter pairs too.
proc scan_successors {net {inverted 0}} {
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
            lassign [scan_successors [[$inst findITerm Y] getNet] $flip] more_pins more_ports
            lappend pins {*}$more_pins
            lappend ports {*}$more_ports
        }
    }
    list $pins $ports
}

proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[$net getName] in {clk hclk}} { return [$net getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set pin [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $pin] getNet]
    }
    return ""
}
set chained {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict lappend chained [flop_domain $inst] [list $inst [spare_location $inst]]
    }
}
foreach entry $flops {
    lassign $entry spare domain point
    lassign $point x y
    set best {}
    set distance 1e9
    foreach candidate [dict get $chained $domain] {
        lassign $candidate inst location
        set here [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $inst
        }
    }
    set net [[$best findITerm QN] getNet]
    lassign [scan_successors $net] moved ports
    set output [odb::dbNet_create $block "[$spare getName]_scan"]
    [$spare findITerm SI] connect $net
    [$spare findITerm QN] connect $output
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    foreach bterm $ports {
        $bterm disconnect
        $bterm connect $output
    }
    dict lappend chained $domain [list $spare $point]
}

# Chains as now stitched, for the shift simulation
set report [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set first {}
    set last {}
    set ports {}
    while 1 {
        lassign [scan_successors $net] pins ports
        if {[llength $pins] != 1} break
        set next [[lindex $pins 0] getInst]
        if {$first eq ""} { set first $next }
        set last $next
        incr count
        set net [[$next findITerm QN] getNet]
    }
    if {[llength $pins] || [lsearch -exact [lmap port $ports { $port getName }] "scan_out\[$chain\]"] < 0} {
        error "spares: chain $chain stops after $count flops at [$last getName] (net [$net getName]), short of scan_out\[$chain\]"
    }
    puts $report [format "chain %2d  %-4s  %5d flops  from %s to %s" $chain [flop_domain $first] $count \
        [$first getName] [$last getName]]
}
close $report

# Supplies, legal places, then held
global_connect
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# Cluster report, and the farthest logic cell from a full cluster
set report [open $reports/spares.rpt w]
set points {}
foreach cluster $clusters {
    lassign $cluster unit point kind
    puts $report [format "%-9s %-8s %7.1f %6.1f" $kind $unit {*}$point]
    if {$kind in {general control}} { lappend points $point }
}
set farthest [tcl::mathfunc::max {*}$nearest]
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $report [format "spares: %d cells in %d clusters, %d flops, %.1f um2; farthest logic cell from a full cluster %.1f um" \
    [llength $spares] [llength $clusters] [llength $flops] $area $farthest]
close $report
puts [format "spares: %d cells in %d clusters, %.1f um2, farthest logic cell %.1f um" [llength $spares] \
    [llength $clusters] $area $farthest]
