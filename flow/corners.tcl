# Kit views at the slow and fast corners
source flow/config.tcl
source flow/hooks.tcl
set_thread_count $threads

define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt $vt_flavors {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }

    # The SRAMs have one typical view, which serves both corners under the constraints' 10% derate.
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Slew and load repair
# scan_en is held by case analysis in both modes, which hides its buffer tree from the repair, though sign-off
# holds that tree to the limits too. It is released while the repair runs.
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# Worst setup and hold slack at each corner, and the total negative slack, into a report
proc report_corners {file} {
    set report [open $file w]
    foreach corner {slow fast} {
        foreach side {max min} {
            with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end -group_path_count 1]
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
            puts $report [format "%-4s %-5s worst slack %8s ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        }
    }
    foreach side {max min} {
        with_output_to_variable text [list report_tns -$side]
        puts -nonewline $report $text
    }
    with_output_to_variable text { report_design_area }
    puts -nonewline $report $text
    close $report
}

# Hold repair. From release 1.2 it may use the kit's hold delay cells, which setup and slew repair may not.
proc repair_hold {} {
    if {$::hold_cells ne ""} { unset_dont_use [get_lib_cells $::hold_cells] }
    repair_timing -hold -hold_margin $::hold_margin
    if {$::hold_cells ne ""} { set_dont_use [get_lib_cells $::hold_cells] }
}

