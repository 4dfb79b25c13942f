# Clock trees, then timing repair on the propagated clocks
source flow/corners.tcl
read_db $results/8_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Clock wires are routed on M4 to M7, so they are estimated on M5 rather than at the platform's average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center {box} {
    upvar dbu dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Port buffers
# Every port that switches meets a buffer of its own, placed at its pin.
buffer_ports

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from their registers.
# Their pins come off now and join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sram_clocks $iterm
            $iterm disconnect
        }
    }
}

# clk trunk
# Repeaters run in a straight line from the pin (on the west edge, or in the derivative at the middle of the south
# edge) to the centre of the die, from where the tree spreads alike to both sides. They are kept as placed, so the
# tree builder hangs its tree below the last one.
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set die [$block getDieArea]
set core [$block getCoreArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_length [expr {$trunk_from eq "west" ? $center_x - $pin_x : $center_y - $pin_y}]
set repeaters [expr {int(ceil($trunk_length / $trunk_spacing))}]
set trunk {}
for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$pin_x + ($center_x - $pin_x) * $index / $repeaters}]
    set y [expr {$pin_y + ($center_y - $pin_y) * $index / $repeaters}]
    set net clk
    if {[llength $trunk]} {
        set net [[[[lindex $trunk end] findITerm Y] getNet] getName]
    }
    set repeater [insert_buffer -buffer_cell $trunk_buffer -net $net -location [list $x $y] \
        -buffer_name clk_trunk_buffer_$index -net_name clk_trunk_$index]
    lappend trunk [$block findInst [get_full_name $repeater]]
}
set index 0
foreach repeater $trunk {
    incr index
    $repeater rename clk_trunk_buffer_$index
    [[$repeater findITerm Y] getNet] rename clk_trunk_$index
}
detailed_placement
foreach repeater $trunk {
    $repeater setPlacementStatus FIRM
    set_dont_touch [get_cells [$repeater getName]]
}

# Trees
# Branches behind the clock gates are balanced against the free ones.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]
report_cts -out_file $reports/cts.rpt

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock pin, driven from the same net, so
# that it is clocked with the registers around it and their leaf keeps its load. The buffer is a strong one
# because the pin takes 25 fF.
set leaves {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && $net ni $leaves} {
            lappend leaves $net
        }
    }
}
# Where a window bank is two macros (release 1.5), its halves share one buffer, which stands between their clock
# pins in the bank's pin channel; each other SRAM clock pin has its own.
set sram_groups {}
foreach iterm $sram_clocks {
    set key [regsub {_(lo|hi)$} [[$iterm getInst] getName] {}]/[[$iterm getMTerm] getName]
    dict lappend sram_groups $key $iterm
}
set report [open $reports/cts_sram_clocks.rpt w]
foreach {key iterms} $sram_groups {
    set iterm [lindex $iterms 0]
    set sram [$iterm getInst]
    lassign [center [$iterm getBBox]] x y
    if {[llength $iterms] > 1} {
        set x 0.0
        set y 0.0
        foreach member $iterms {
            lassign [center [$member getBBox]] member_x member_y
            set x [expr {$x + $member_x / [llength $iterms]}]
            set y [expr {$y + $member_y / [llength $iterms]}]
        }
    }
    set best 1e9
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        lassign [center [$driver getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set leaf $driver
        }
    }
    set pins [lmap member $iterms { get_pins [[$member getInst] getName]/[[$member getMTerm] getName] }]
    # From release 1.2 the SRAM is clocked early, from sram_clock_lift tree levels above that leaf, and its
    # buffer stands at its clock pin.
    set source [[$leaf findITerm A] getNet]
    set lifted 0
    while {$lifted < $sram_clock_lift} {
        set driver [[$source getFirstOutput] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match clk_trunk* [$driver getName]]} break
        set source [[$driver findITerm A] getNet]
        incr lifted
    }
    foreach member $iterms {
        $member connect $source
    }
    if {$sram_clock_lift} {
        set place_x $x
        set place_y $y
    } else {
        lassign [center [$leaf getBBox]] place_x place_y
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -location [list $place_x $place_y] \
        -buffer_name clk_sram -net_name clk_sram
    puts $report [format "%-32s %-5s beside %-28s %.1f um away, %d levels above it%s" [$sram getName] \
        [[$iterm getMTerm] getName] [$leaf getName] $best $lifted \
        [expr {[llength $iterms] > 1 ? ", with [[[lindex $iterms 1] getInst] getName]" : ""}]]
}
close $report
detailed_placement

if {$scan_order} {
    source flow/scan_order.tcl
}

# Constraints again
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $func_sdc
if {$spares} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $factor_reserve}] [get_pins $factor_capture]
}
estimate_parasitics -placement

report_clock_latency -scenes slow > $reports/cts_latency.rpt
report_clock_latency -scenes fast >> $reports/cts_latency.rpt
report_corners $reports/cts_before_repair.rpt
# The tree's database before the repair, for the run records' endpoint classes (scripts/endpoint_classes.tcl)
write_db $results/9_cts_unrepaired.odb

# Repair
repair_limits
repair_timing -setup {*}[expr {$spares ? [list -setup_margin $eco_margin] : {}}]
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners $reports/cts_timing.rpt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} > $reports/cts_paths.rpt
report_checks -path_delay min -scenes fast >> $reports/cts_paths.rpt

write_db $results/9_cts.odb
write_def $results/9_cts.def
