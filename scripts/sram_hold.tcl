# Hold at the SRAMs' inputs at the fast corner, before the tree's repair, for the run records
# SRAM_HOLD_LAYOUT names the database (by default the tree's database before its repair), SRAM_HOLD_OUT the table.
# One row for each SRAM input pin: its worst hold path at FF with propagated clocks and parasitics estimated from
# placement, split into the launch clock's arrival, the data path's delay (cells and wires apart) and the required
# time, whose difference from the launch arrival is the capture clock's lead plus the pin's hold time and the
# uncertainty. A pin below the flow's hold margin needs repair; its deficit is the margin less its slack.
# The summary groups the pins by kind (address, enable, write enable, write data, write mask), by SRAM master and
# by the unit that launches them. Pins tied to a constant are counted apart. Every other input pin of every SRAM
# must have a timed hold path, or the script stops with an error.
source flow/corners.tcl
read_db $::env(SRAM_HOLD_LAYOUT)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc pin_kind {name} {
    foreach {pattern kind} {addr_in* address raddr_in* address waddr_in* address ce_in enable ren_in enable
        we_in write_enable wen_in write_enable wd_in* write_data wdata_in* write_data wmask_in* write_mask} {
        if {[string match $pattern $name]} { return $kind }
    }
    return ""
}

# A net tied to a supply or driven by a tie cell
proc tied {net} {
    if {[$net getSigType] in {POWER GROUND}} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set block [ord::get_db_block]
set tied_pins 0
set out [open $::env(SRAM_HOLD_OUT) w]
puts $out [join {sram pin kind slack_ps launch_ps data_ps cell_ps wire_ps required_ps startpoint} \t]
set summary [dict create]
set pins 0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fake* [$master getName]]} continue
    incr srams
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set name [$mterm getName]
        if {$name in {clk rclk wclk}} continue
        set kind [pin_kind $name]
        if {$kind eq ""} { error "SRAM pin [$inst getName]/$name of no known kind" }
        if {[$iterm getNet] eq "NULL"} { error "SRAM pin [$inst getName]/$name is not connected" }
        if {[tied [$iterm getNet]]} {
            incr tied_pins
            continue
        }
        set pin [get_pins [$inst getName]/$name]
        set ends [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1} { error "SRAM pin [$inst getName]/$name has no timed hold path" }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set start_pin [get_property [lindex $points 0] pin]
        set launch [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        set slack [get_property $end slack]
        set cell_delay 0.0
        set wire_delay 0.0
        set previous_arrival $launch
        foreach point [lrange $points 1 end] {
            set step [expr {[get_property $point arrival] - $previous_arrival}]
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
                set cell_delay [expr {$cell_delay + $step}]
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
            set previous_arrival [get_property $point arrival]
        }
        set required [expr {$arrival - $slack}]
        set start_name [get_full_name $start_pin]
        # The netlist is flat: a cell's name begins with its unit's instance name, up to the first dot.
        if {[get_property $start_pin is_port]} {
            set unit port
        } elseif {![regexp {^([^./]+)[./]} $start_name -> unit]} {
            set unit top
        }
        puts $out [join [list [$inst getName] $name $kind [format %.2f $slack] [format %.2f $launch] \
            [format %.2f [expr {$arrival - $launch}]] [format %.2f $cell_delay] [format %.2f $wire_delay] \
            [format %.2f $required] $start_name] \t]
        incr pins
        foreach key [list "kind $kind" "master [$master getName]" "unit $unit" "all"] {
            if {![dict exists $summary $key]} { dict set summary $key {0 0 0.0 0.0 0.0} }
            lassign [dict get $summary $key] count short deficit data lead
            incr count
            if {$slack < $hold_margin} {
                incr short
                set deficit [expr {$deficit + $hold_margin - $slack}]
            }
            dict set summary $key [list $count $short $deficit [expr {$data + $arrival - $launch}] \
                [expr {$lead + $required - $launch}]]
        }
    }
}
close $out
if {$srams == 0 || $pins == 0} { error "no SRAM input pins in $::env(SRAM_HOLD_LAYOUT)" }

puts [format "SRAM_HOLD %d SRAMs, %d timed input pins, %d tied, hold margin %s ps, fast corner" $srams $pins \
    $tied_pins $hold_margin]
puts [format "%-22s %6s %12s %12s %14s %16s" group pins "below margin" "deficit (ps)" "mean data (ps)" "mean lead (ps)"]
foreach key [lsort [dict keys $summary]] {
    lassign [dict get $summary $key] count short deficit data lead
    puts [format "%-22s %6d %12d %12.1f %14.1f %16.1f" $key $count $short $deficit \
        [expr {$data / $count}] [expr {$lead / $count}]]
}
