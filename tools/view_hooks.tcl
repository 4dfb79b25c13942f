# The layout hooks, with the steps of the router's own for the hand-off views
source tools/layout_hooks.tcl

rename tool_step layout_tool_step
proc tool_step {step} {
    switch $step {
        after_timing_model { scale_model_arcs $::model $::model_sdc }
        default { layout_tool_step $step }
    }
}

# The router's write_timing_model derates setup and hold but leaves clock-to-output and clock tree delays
# at nominal. They are scaled here by the global cell derates of the constraints, which the nets share:
# the groups with an sdf_cond hold the early times, the others the late ones.
proc scale_model_arcs {model sdc} {
    set derate(early) 1.0
    set derate(late) 1.0
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_timing_derate -(early|late) -cell_delay ([0-9.]+)\s*$} $line -> side value]} {
            set derate($side) $value
        }
    }
    close $handle

    set handle [open $model]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set group {}
    set depth 0
    foreach line $lines {
        if {!$depth && ![regexp {^\s*timing\(\)\s*\{} $line]} {
            lappend out $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} continue

        # One timing group, whole
        set text [join $group \n]
        set factor ""
        if {[regexp {timing_type : (rising_edge|falling_edge);} $text]} {
            set factor $derate([expr {[string match {*sdf_cond*} $text] ? "early" : "late"}])
        } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $text -> side]} {
            set factor $derate([expr {$side eq "min" ? "early" : "late"}])
        }
        set delay 0
        foreach member $group {
            if {[regexp {^\s*(cell_rise|cell_fall)\(.*\{\s*$} $member]} {
                set delay 1
            } elseif {[regexp {^\s*\w+\(.*\{\s*$} $member]} {
                set delay 0
            }
            if {$factor ne "" && $delay && [string match {*"*} $member]} {
                set pieces [split $member \"]
                for {set i 1} {$i < [llength $pieces]} {incr i 2} {
                    lset pieces $i [join [lmap value [split [lindex $pieces $i] ,] {
                        format %.2f [expr {$value * $factor}]
                    }] ,]
                }
                set member [join $pieces \"]
            }
            lappend out $member
        }
        set group {}
    }
    set handle [open $model w]
    puts -nonewline $handle [join $out \n]
    close $handle
}
