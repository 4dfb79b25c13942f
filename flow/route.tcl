# Global and detailed routing
source flow/corners.tcl
read_db $results/9_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
if {$spares} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $factor_reserve}] [get_pins $factor_capture]
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/route_global_timing.rpt

# Repair on global routes
# Slew, setup and hold move against the placement estimates; the touched nets are routed again.
global_route -start_incremental
repair_limits
repair_timing -setup {*}[expr {$spares ? [list -setup_margin $eco_margin] : {}}]
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners $reports/route_repaired_timing.rpt

# Antennas
# The kit's technology LEF states no antenna rules, so the check finds nothing and the repair is left out
# unless it does.
if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
    repair_antennas -ratio_margin 10
    check_antennas -report_file $reports/route_antennas.rpt
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $results/10_route.odb
write_def $results/10_route.def
