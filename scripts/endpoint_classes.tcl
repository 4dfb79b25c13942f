# Setup endpoints of a layout at the slow corner, one row each, for the classes of the run records
# CLASS_LAYOUT names the database, CLASS_OUT the table; CLASS_SPEF, if set, names the slow corner's parasitics,
# else they are estimated from placement; CLASS_CLOCKS may be ideal (see below). CLASS_SLACK (ps) bounds the slack of the rows (default 0: failing
# endpoints only). Each row: slack, endpoint, startpoint, launch and capture clock, kind of start and end, logic
# depth (cells after the launching register or port), and the data path's cell and wire delay.
source flow/corners.tcl
read_db $::env(CLASS_LAYOUT)
# CLASS_CLOCKS=ideal times a placed database, which has no tree yet, with ideal clocks.
if {![info exists ::env(CLASS_CLOCKS)] || $::env(CLASS_CLOCKS) ne "ideal"} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef -corner slow $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}
set bound [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0}]

proc kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match fake* $master]} { return sram }
    if {[string match ICG* $master]} { return gate }
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} { return register }
    return other
}

set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
set out [open $::env(CLASS_OUT) w]
puts $out [join {slack endpoint startpoint launch capture start_kind end_kind depth cell_ps wire_ps} \t]
set count 0
foreach end $ends {
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set depth 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell_delay [expr {$cell_delay + $step}]
                if {$previous ne $start_pin} { incr depth }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $out [join [list [format %.2f [get_property $end slack]] [get_full_name $end_pin] [get_full_name $start_pin] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
        [kind $start_pin] [kind $end_pin] $depth [format %.1f $cell_delay] [format %.1f $wire_delay]] \t]
    incr count
}
close $out
puts "ENDPOINTS $count with slack at most $bound ps"
