# Timing of the pins that a metal-only change reads, moves or adds, at one corner, for the run records
# TAP_LAYOUT names the routed database, TAP_SPEF its extracted parasitics, TAP_CORNER the corner (slow: setup,
# fast: hold), TAP_PINS the list of pins and TAP_OUT the table. Each line of the list is "CLASS KIND INSTANCE PIN":
#   through  a pin that the change reads or moves: the worst path through it
#   to       a register's data input: the worst path that ends there
#   from     a register's clock pin: the worst path that it launches, and its clock's arrival
# One row a pin: class, kind, instance, pin, slack, the path's start and end, and for 'from' rows the clock's
# arrival at the pin. A pin that is not in the layout stops the script with an error, and a pin that no timed path
# passes gets a row marked untimed, so that the table never leaves a pin out.
source flow/corners.tcl
set corner $::env(TAP_CORNER)
if {$corner ni {slow fast}} { error "TAP_CORNER is slow or fast, not '$corner'" }
set side [expr {$corner eq "slow" ? "max" : "min"}]
read_db $::env(TAP_LAYOUT)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
read_spef -corner $corner $::env(TAP_SPEF)

proc path_ends {args} {
    upvar #0 side side corner corner
    find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args
}

set out [open $::env(TAP_OUT) w]
puts $out [join {class kind instance pin slack_ps startpoint endpoint clock_ps} \t]
set rows 0
set untimed 0
set source [open $::env(TAP_PINS)]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 4} { error "unparsed line in $::env(TAP_PINS): $line" }
    lassign $line class kind instance pin_name
    set pin [get_pins -quiet "$instance/$pin_name"]
    if {[llength $pin] != 1} { error "pin $instance/$pin_name is not in $::env(TAP_LAYOUT)" }
    set clock ""
    switch -- $kind {
        through { set ends [path_ends -through $pin] }
        to      { set ends [path_ends -to $pin] }
        from    {
            set ends [path_ends -from $pin]
            set arrivals [get_property $pin arrival_[expr {$side eq "max" ? "max" : "min"}]_rise]
            set clock [format %.1f [lindex $arrivals 0]]
        }
        default { error "unknown kind '$kind' in $::env(TAP_PINS): $line" }
    }
    # A pin that only false or unconstrained paths pass (a synchronizer's, at one corner) gets a row that says so.
    if {[llength $ends] == 0} {
        puts $out [join [list $class $kind $instance $pin_name untimed - - $clock] \t]
        incr rows
        incr untimed
        continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set finish [get_full_name [get_property [lindex $points end] pin]]
    puts $out [join [list $class $kind $instance $pin_name [format %.1f [get_property $end slack]] $start $finish $clock] \t]
    incr rows
}
close $source
close $out
puts "TAP TIMING $corner: $rows pins, $untimed of them on no timed path"
