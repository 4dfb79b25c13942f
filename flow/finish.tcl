# Fill, supplies and the final database, DEF and netlist
source flow/corners.tcl
read_db $results/10_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl

# Threshold recovery (release 1.2)
# On the routed and extracted wires, with the factor registers' reserve and every path's margin for a later
# metal-only change kept (flow/vt_recovery.tcl).
if {$vt_recovery} {
    source flow/vt_recovery.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/recovery.spef
    read_spef $results/recovery.spef
    # After the parasitics, which a reserve set before them did not survive in a trial
    if {$spares} {
        set_clock_uncertainty -setup [expr {$setup_uncertainty + $factor_reserve}] [get_pins $factor_capture]
    }
    report_corners $reports/finish_before_recovery.rpt
    # The factor registers' inputs, and the pins on the metal-only change's paths (RECOVERY_TAPS), keep their cones
    set kept_pins [expr {$spares ? [get_pins [string map {/CLK /D} $factor_capture]] : {}}]
    set kept_loads {}
    if {[info exists ::env(RECOVERY_TAPS)] && $::env(RECOVERY_TAPS) ne ""} {
        set handle [open $::env(RECOVERY_TAPS)]
        foreach line [split [read $handle] \n] {
            if {![regexp {^(driver|load) (\S+) (\S+)$} $line -> kind instance pin]} continue
            set found [get_pins -quiet [regsub -all {([][])} "[string map {\\ {}} $instance]/$pin" {\\\1}]]
            if {$found eq ""} continue
            if {$kind eq "driver"} { lappend kept_pins {*}$found } else { lappend kept_loads {*}$found }
        }
        close $handle
    }
    recover_thresholds [expr {$eco_margin + $recovery_guard}] $recovery_steps $reports/vt_recovery.rpt $kept_pins \
        $kept_loads
    report_corners $reports/finish_recovered.rpt
    read_sdc $func_sdc
}

# Fill
filler_placement $fill_cells
check_placement -verbose

# Supplies of the new cells
global_connect

# Checks on the finished layout
drt::check_drc -output_file $reports/finish_drc.rpt
check_antennas -report_file $reports/finish_antennas.rpt

# Final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $results/final.v

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

report_corners $reports/finish_timing.rpt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} > $reports/finish_paths.rpt
report_checks -path_delay min -scenes fast >> $reports/finish_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_limits.rpt
