# Placed timing at the slow corner, clocks still ideal
source flow/setup.tcl
read_db $results/8_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_worst_slack -max > $reports/placed_timing.rpt
report_tns >> $reports/placed_timing.rpt
report_worst_slack -min >> $reports/placed_timing.rpt
report_design_area >> $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format summary >> $reports/placed_timing.rpt

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $reports/placed_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.rpt
check_setup -verbose > $reports/placed_check_setup.rpt
