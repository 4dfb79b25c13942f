# Power estimate of a layout stage at TT, on the workload's activity from a sign-off run, by kind of cell
# POWER_LAYOUT names the .odb; routed layouts are extracted, others estimated from placement or global routes.
# POWER_ACTIVITY is the sign-off's activity file of the same revision. Cells that a later layout renamed or added
# take their activity from the nets around them.
source flow/config.tcl
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(POWER_LAYOUT)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
if {[[$block findNet clk] getWire] ne "NULL"} {
    set parasitics extracted
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(REPORTS_DIR)/power.spef
    read_spef $::env(REPORTS_DIR)/power.spef
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

if {![file exists $::env(POWER_ACTIVITY)]} {
    puts "POWER FAIL no activity file $::env(POWER_ACTIVITY)"
    exit 1
}
# The file gives transitions a second and the share of time at 1, for pins and for ports.
namespace eval ::so {}
proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::clock_period * 1e-12}] -duty $duty -clock clk
}
proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::clock_period * 1e-12}] -duty $duty -clock clk
}
source $::env(POWER_ACTIVITY)

# Kinds by instance name and master, as in the cell census
proc kind {name master} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { return fill }
    if {[regexp {^fake} $master]} { return macros }
    if {[string match spare_* $name]} { return spares }
    if {[regexp {^(clkbuf_.*|clkload\d+|clk_trunk_buffer_\d+|clk_sram\d*)$} $name]} { return "clock tree" }
    if {[regexp {^ICG} $master]} { return "clock gates" }
    if {[regexp {^hold\d+$} $name]} { return "hold buffers" }
    if {[regexp {^(rebuffer|split|wire|max_length|load_slew|input|output)\d+$} $name]} { return "repair buffers" }
    if {[regexp {^(SDF|DFF)} $master]} { return registers }
    if {[regexp {^TIE} $master]} { return ties }
    return logic
}

set kinds {registers "clock tree" "clock gates" logic "repair buffers" "hold buffers" spares ties macros}
foreach k $kinds { set total($k) {0 0.0 0.0 0.0} }
foreach cell [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $cell]]
    set k [kind $name [get_property $cell ref_name]]
    if {$k eq "fill"} continue
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
    lassign $total($k) count a b c
    set total($k) [list [incr count] [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
}

set report [open $::env(REPORTS_DIR)/power_estimate.rpt w]
puts $report "# [file tail $::env(POWER_LAYOUT)], parasitics $parasitics, TT, activity [file tail [file dirname [file dirname $::env(POWER_ACTIVITY)]]]"
puts $report [format "%-16s %7s %9s %9s %9s %9s" kind cells internal switching leakage "total mW"]
set cells 0.0
foreach k $kinds {
    lassign $total($k) count a b c
    set sum [expr {($a + $b + $c) * 1e3}]
    puts $report [format "%-16s %7d %9.3f %9.3f %9.3f %9.3f" $k $count [expr {$a * 1e3}] [expr {$b * 1e3}] [expr {$c * 1e3}] $sum]
    if {$k ne "macros"} { set cells [expr {$cells + $sum}] }
}
puts $report [format "cells %.3f mW" $cells]
close $report
puts [format "POWER cells %.3f mW" $cells]
