# Scan shift mode of mataura_imd (ps, fF)
# The 1.25 GHz speed grade: the same constraints as the 1.1 GHz grade's shift mode, with the crossings' and rst_n's bound of
# one core period at 800 ps (plan, section Release 1.3).
source /opt/signoff/sdc.tcl

# Scan clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays take a 10% derate instead of 5%. The query takes every
# memory master that the views hold, whichever SRAMs the revision has (design review R35).
set srams [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory==1" *]]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core clock ports and chains 0 to 14
set core [at_mean_arrival clk]
set core_inputs [get_ports {wfill_valid wfill_data[*] src_valid src_data[*] mvin_valid mvin_data[*] dec_ready scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {wfill_ready src_ready mvin_ready dec_valid dec_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB ports and chain 15
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$bus -max 5000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 5000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Core reset
# rst_n is asserted without a clock and released through the two-flop synchronizer, so it has no budget of its own.
# Its wire to the synchronizer is bounded by one core period, and the synchronizer takes the hold.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# No chain crosses between the two clock trees, and the functional paths between them carry nothing while the
# chains shift. They keep the functional bound of one core period, and their hold is not checked because the two
# trees are not balanced against each other.
set_max_delay -ignore_clock_latency 800 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
