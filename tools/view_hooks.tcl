# The layout hooks, with the steps of the router's own for the hand-off views
source tools/layout_hooks.tcl

rename tool_step layout_tool_step
proc tool_step {step} {
    switch $step {
        before_timing_model { lift_held_ports $::model_sdc }
        after_timing_model {
            scale_model_arcs $::model $::model_sdc
            drop_pin_arcs $::model $::held_ports
        }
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

# With scan_en held at 1 (shift mode), write_timing_model gives hwdata[15:0] up to 27 ps more setup and hold,
# and six bits of hrdata[7:0] up to 16 ps more clock-to-output, than flat timing under the same constraints.
# Flat timing gives every other port the same figures with scan_en free, so the ports that the constraints
# hold at 1 are set free for the writer, and their own arcs are removed from the model.
set held_ports {}
proc lift_held_ports {sdc} {
    set ::held_ports {}
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_case_analysis (1|one) \[get_ports \{?([^\]\}]+)\}?\]} $line -> - ports]} {
            lappend ::held_ports {*}$ports
        }
    }
    close $handle
    if {[llength $::held_ports]} {
        unset_case_analysis [get_ports $::held_ports]
    }
}

proc drop_pin_arcs {model pins} {
    if {![llength $pins]} return
    set handle [open $model]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set pin ""
    set depth 0
    set dropped 0
    foreach line $lines {
        if {$depth} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> pin
        if {$pin in $pins && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            incr dropped
            continue
        }
        lappend out $line
    }
    if {!$dropped} {
        error "no arcs of $pins in $model"
    }
    set handle [open $model w]
    puts -nonewline $handle [join $out \n]
    close $handle
}
