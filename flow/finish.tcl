# Fill, supplies and the final database, DEF and netlist
source flow/corners.tcl
read_db $results/10_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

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
