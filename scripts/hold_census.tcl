# Hold-buffered paths and repair buffers' setup slack for the power census
source flow/corners.tcl
read_db $::env(CENSUS_LAYOUT)/final.odb
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
# The mode is named apart from the SDC, whose file name carries the speed grade
set mode [expr {[info exists ::env(CENSUS_MODE)] ? $::env(CENSUS_MODE) : [file rootname [file tail $::env(CENSUS_SDC)]]}]
set work $::env(CENSUS_WORK)

# Margins of the flow's repair, which the census measures against
set settings [open $work/settings_$mode.txt w]
puts $settings "hold_margin $hold_margin"
puts $settings "eco_margin $eco_margin"
close $settings

# Parasitics
# The sign-off extracts once and writes the same file for each corner; the flow's own final.spef stands in where
# the sign-off's is missing, and the report says which was read.
set signoff_parasitics $::env(CENSUS_SIGNOFF)/parasitics
set notes [open $work/parasitics_$mode.txt w]
if {[file exists $signoff_parasitics/FF.spef] && [file exists $signoff_parasitics/SS.spef]} {
    read_spef -corner fast $signoff_parasitics/FF.spef
    read_spef -corner slow $signoff_parasitics/SS.spef
    puts $notes "parasitics sign-off $signoff_parasitics/FF.spef $signoff_parasitics/SS.spef"
} else {
    read_spef $::env(CENSUS_LAYOUT)/final.spef
    puts $notes "parasitics flow $::env(CENSUS_LAYOUT)/final.spef"
}
close $notes

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

proc output_pins {name} {
    get_pins -of_objects [get_cells $name] -filter "direction==output"
}

# Worst hold path through each hold buffer
# Each path is written once, however many of its buffers lead to it.
set paths [open $work/hold_paths_$mode.json w]
set index [open $work/hold_buffers_$mode.tsv w]
set written {}
foreach buffer [read_names $work/hold_buffers.txt] {
    set pin [output_pins $buffer]
    set ends [find_timing_paths -path_delay min -scenes fast -through $pin]
    if {![llength $ends]} {
        puts $index "$buffer\t-\t-\t-"
        continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $index [join [list $buffer $start $finish [get_property $end slack]] \t]
    if {[dict exists $written "$start $finish"]} continue
    dict set written "$start $finish" 1
    with_output_to_variable text { report_checks -path_delay min -scenes fast -through $pin -format json }
    puts $paths $text
}
close $paths
close $index

# Hold checks at the scan inputs and SRAM inputs
set checks [open $work/hold_checks_$mode.tsv w]
set scan_inputs [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name==SI"]
set macros [concat {*}[lmap master $macro_masters { get_cells -quiet -filter "ref_name==$master" }]]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction==input"]
foreach {group pins} [list scan_in $scan_inputs sram_input $macro_inputs] {
    set ends [find_timing_paths -path_delay min -scenes fast -to $pins -endpoint_path_count 1 -group_path_count 100000]
    foreach end $ends {
        puts $checks [join [list $group [get_full_name [get_property $end endpoint]] [get_property $end slack]] \t]
    }
    puts $checks [join [list total_$group [llength $pins] [llength $ends]] \t]
}
close $checks

# Setup slack through each repair buffer
if {$mode eq "func"} {
    set slacks [open $work/repair_slack.tsv w]
    foreach buffer [read_names $work/repair_buffers.txt] {
        set ends [find_timing_paths -path_delay max -scenes slow -through [output_pins $buffer]]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            puts $slacks [join [list $buffer [get_property $end slack] [get_full_name [get_property $end endpoint]]] \t]
        } else {
            puts $slacks "$buffer\t-\t-"
        }
    }
    close $slacks
}
puts "hold census of $mode done"
