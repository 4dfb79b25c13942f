# Integration constraints CHECK_SDC on a top that holds the block as a black box, by its abstract CHECK_LEF and
# Liberty model CHECK_LIB. Warnings of names that match nothing are searched for in the log.
source flow/views_corner.tcl
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design mataura_imd_top

puts "reading constraints $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
puts "SDC READ [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
