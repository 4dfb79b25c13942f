# Metal-only change of the routed base: spare cells reconnected, the touched nets routed again
#
# No cell is added, removed, moved or resized, fill and taps included. The connections come from the Tcl data
# that eco/map_patch.py writes (ECO_CHANGES).
source flow/corners.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_CHANGES)

set block [ord::get_db_block]
set touched {}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the base" }
    return $inst
}

# The net behind an input port's buffer, where there is one
proc eco_port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc eco_net {spec} {
    set block [ord::get_db_block]
    switch [lindex $spec 0] {
        driver {
            set net [[[eco_inst [lindex $spec 1]] findITerm [lindex $spec 2]] getNet]
            if {$net eq "NULL"} { error "eco: [lindex $spec 1]/[lindex $spec 2] drives no net" }
            return $net
        }
        port { return [eco_port_net [lindex $spec 1]] }
        net {
            set net [$block findNet [lindex $spec 1]]
            if {$net eq "NULL"} { error "eco: no net [lindex $spec 1]" }
            return $net
        }
        cell { return [[[eco_inst [lindex $spec 1]] findITerm [lindex $spec 2]] getNet] }
    }
    error "eco: unknown source $spec"
}

proc eco_connect {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

# The driver of a net, followed back through buffers
proc eco_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# The spares taken are let go of dont_touch, which held them through the base's repair.
foreach cell $eco_cells {
    [eco_inst [lindex $cell 0]] setDoNotTouch 0
}

global_route -start_incremental

# Splits: a spare goes between a register and the loads of its output, and the scan input behind it goes back
# to the register itself
proc eco_scan_inputs {net {inverted 0}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            if {!$inverted} { lappend pins $iterm }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
            lappend pins {*}[eco_scan_inputs [[[$iterm getInst] findITerm Y] getNet] $flip]
        }
    }
    return $pins
}
foreach split $eco_splits {
    lassign $split register spare raw_name
    set output [[eco_inst $register] findITerm QN]
    set net [$output getNet]
    set raw [odb::dbNet_create $block $raw_name]
    set scan [eco_scan_inputs $net]
    $output disconnect
    $output connect $raw
    foreach iterm $scan {
        $iterm disconnect
        $iterm connect $raw
    }
    eco_connect [[eco_inst $spare] findITerm Y] $net
    lappend touched $raw
}

# Outputs of the spares taken, named after the register or net that each one now is
foreach cell $eco_cells {
    lassign $cell name pin net_name
    set iterm [[eco_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
    } else {
        $net rename $net_name
    }
    lappend touched $net
}

# Inputs of the spares taken, off their tie
foreach input $eco_inputs {
    set iterm [[eco_inst [lindex $input 0]] findITerm [lindex $input 1]]
    eco_connect $iterm [eco_net [lrange $input 2 end]]
}

# Loads of the base that move to a new source. Repair may have swapped like pins, so the pin that still reads
# the old source is the one moved.
foreach load $eco_loads {
    set inst [eco_inst [lindex $load 0]]
    set split [lsearch -exact $load was]
    set net [eco_net [lrange $load 2 [expr {$split - 1}]]]
    set was [eco_root [eco_net [lrange $load [expr {$split + 1}] end]]]
    set pin [lindex $load 1]
    set iterm [$inst findITerm $pin]
    if {[eco_root [$iterm getNet]] ne $was} {
        set iterm NULL
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [eco_root [$other getNet]] eq $was} {
                set iterm $other
                break
            }
        }
        if {$iterm eq "NULL"} { error "eco: no input of [lindex $load 0] reads [$was getName]" }
    }
    eco_connect $iterm $net
}

# Ports keep their output buffers, and each buffer's input moves to the port's new source. A port that turns
# constant takes the tie-low net that another changed port's buffer read.
proc eco_low {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} { return 1 }
    if {[string match BUF* $master]} { return [eco_low [[[$driver getInst] findITerm A] getNet]] }
    return 0
}
proc eco_port_buffer {name} {
    set driver [[[[ord::get_db_block] findBTerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: port $name has no output buffer"
    }
    return [$driver getInst]
}
set low NULL
foreach port $eco_ports {
    set input [[[eco_port_buffer [lindex $port 0]] findITerm A] getNet]
    if {[eco_low $input]} { set low $input }
}
set port_inputs {}
foreach port $eco_ports {
    set buffer [eco_port_buffer [lindex $port 0]]
    if {[lindex $port 1] eq "constant"} {
        if {$low eq "NULL"} { error "eco: no tie-low net for [lindex $port 0]" }
        lappend port_inputs [list $buffer $low]
    } else {
        lappend port_inputs [list $buffer [eco_net [lrange $port 1 end]]]
    }
}
foreach entry $port_inputs {
    lassign $entry buffer net
    eco_connect [$buffer findITerm A] $net
}

# Routing of every touched net
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $eco_cells] spares taken, [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
drt::check_drc -output_file $reports/eco_check_drc.rpt

# Final views
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corners $reports/finish_timing.rpt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} > $reports/finish_paths.rpt
report_checks -path_delay min -scenes fast >> $reports/finish_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_limits.rpt
