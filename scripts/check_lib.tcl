# Port timing of the block through its Liberty model against the routed block with its parasitics, at one corner.
# CHECK_SIDE=flat writes the routed block's figures to CHECK_FIGURES; CHECK_SIDE=model times a top that holds the
# model CHECK_LIB and exits 1 on a figure more than 5 ps and 2% away from them.
source flow/views_corner.tcl
set figures_file $::env(CHECK_FIGURES)

# Both sides take the integration constraints, and the routed block also its inside ones (derates, crossings).
if {$::env(CHECK_SIDE) eq "flat"} {
    read_db $results/final.odb
    read_sdc $::env(CHECK_SDC)
    read_sdc $::env(CHECK_INSIDE)
    read_spef $views/mataura_imd_$corner.spef
} else {
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design mataura_imd_top
    read_sdc $::env(CHECK_SDC)
}
set_propagated_clock [all_clocks]

# Required times at the inputs and arrivals at the outputs
# Each figure is the worst of rise and fall: early and late required at an input (hold and setup), early and
# late arrival at an output.
set clock_ports {}
set input_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
}
set figures {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} continue
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} { lappend input_ports $name }
    with_output_to_variable text [list [expr {$input ? "report_required" : "report_arrival"}] $port]
    foreach {- clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        set early [lsearch -all -inline -not [list $rise_early $fall_early] ---]
        set late [lsearch -all -inline -not [list $rise_late $fall_late] ---]
        if {[llength $early]} {
            dict set figures [list $name $clock early] [tcl::mathfunc::[expr {$input ? "max" : "min"}] {*}$early]
        }
        if {[llength $late]} {
            dict set figures [list $name $clock late] [tcl::mathfunc::[expr {$input ? "min" : "max"}] {*}$late]
        }
    }
}

# Some figure must be found, and every port that CHECK_PORTS names (glob patterns) needs an early and a late
# one, so that constraints that switch the ports off can't pass with nothing compared.
set missing 0
if {![dict size $figures]} {
    puts "FAIL $corner: no port figures"
    incr missing
}
set sides [lmap key [dict keys $figures] { list [lindex $key 0] [lindex $key 2] }]
foreach pattern [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : {}}] {
    set names [lsearch -all -inline [lmap port [get_ports *] { get_full_name $port }] $pattern]
    if {![llength $names]} {
        puts "FAIL $pattern: no such port"
        incr missing
    }
    foreach name $names {
        foreach side {early late} {
            if {[list $name $side] ni $sides} {
                puts "FAIL $name: no $side figure"
                incr missing
            }
        }
    }
}
if {$missing} { exit 1 }

if {$::env(CHECK_SIDE) eq "flat"} {
    set handle [open $figures_file w]
    dict for {key value} $figures { puts $handle [list {*}$key $value] }
    close $handle
    puts "$corner: [dict size $figures] figures of the routed block"
    exit 0
}

# Comparison
set flat {}
set handle [open $figures_file]
foreach line [split [string trim [read $handle]] \n] {
    dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $handle

# A bound that ignores the clock latency (set_max_delay -ignore_clock_latency from a port) can't be carried by a
# check arc, which counts from the clock pin: those figures are only shown.
set handle [open $::env(CHECK_SDC)]
set unmodelled [regexp -all -inline {set_max_delay -ignore_clock_latency \S+ -from \[get_ports \{?([^\]\}]+)} [read $handle]]
close $handle
set unmodelled [concat {*}[lmap {- ports} $unmodelled { set ports }]]

set failures 0
set worst 0.0
set worst_key ""
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
    if {![dict exists $flat $key] || ![dict exists $figures $key]} {
        puts "FAIL $key: [expr {[dict exists $flat $key] ? "missing from the model" : "missing from the routed block"}]"
        incr failures
        continue
    }
    set expected [dict get $flat $key]
    set delta [expr {[dict get $figures $key] - $expected}]
    if {[lindex $key 0] in $unmodelled && [lindex $key 2] eq "late"} {
        puts [format "note %s: bound without clock latency, model %.2f, routed block %.2f ps" $key [dict get $figures $key] $expected]
        continue
    }
    if {abs($delta) > abs($worst)} {
        set worst $delta
        set worst_key $key
    }
    # With CHECK_FROM_EDGE, the 2% of an input's late figure counts from the capture edge, so that a long
    # period (10 ns in shift) does not widen the bound.
    set span $expected
    if {[info exists ::env(CHECK_FROM_EDGE)] && [lindex $key 0] in $input_ports && [lindex $key 2] eq "late"} {
        set span [expr {$expected - [get_property [get_clocks [lindex $key 1]] period]}]
    }
    if {abs($delta) > max(5.0, 0.02 * abs($span))} {
        puts [format "FAIL %s: model %.2f, routed block %.2f ps" $key [dict get $figures $key] $expected]
        incr failures
    }
}
puts [format "%s: %d figures, worst delta %+.2f ps (%s), %d outside 5 ps or 2%%" \
    $corner [dict size $flat] $worst $worst_key $failures]
exit [expr {$failures > 0}]
