# Functional mode of mataura_imd, the 1.25 GHz speed grade (ps, fF)
# The same constraints as the 1.1 GHz grade's, with the core period and the crossings at 800 ps; the port budgets keep
# their absolute values (plan, section Release 1.3).
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 800 [get_ports clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]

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

# Scan enable is held low in functional operation, which also holds every clock gate's test enable open.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core clock interfaces
set core [at_mean_arrival clk]
set fill_inputs [get_ports {wfill_valid wfill_data[*]}]
set_input_delay {*}$core -max 450 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 450 [get_ports wfill_ready]
set_output_delay {*}$core -min 0 [get_ports wfill_ready]

set source_inputs [get_ports {src_valid src_data[*] mvin_valid mvin_data[*]}]
set source_outputs [get_ports {src_ready mvin_ready}]
set_input_delay {*}$core -max 350 $source_inputs
set_input_delay {*}$core -min 0 $source_inputs
set_output_delay {*}$core -max 350 $source_outputs
set_output_delay {*}$core -min 0 $source_outputs

set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -max 400 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 400 $decision_outputs
set_output_delay {*}$core -min 0 $decision_outputs

# Scan ports in functional mode
# Chain 15 holds the AHB registers and shifts on hclk; chains 0 to 14 shift on clk.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 450 [concat $scan_core_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $scan_core_inputs [get_ports scan_en]]
set_output_delay {*}$core -max 450 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

# AHB interface
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus -max 1100 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1100 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

set_input_delay {*}$bus -max 450 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]

# Core reset
# rst_n is asserted without a clock and released through the two-flop synchronizer, so it has no budget of its own.
# Its wire to the synchronizer is bounded by one core period, and the synchronizer takes the hold.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# The parameter commit and the status cross between clk and hclk by request and acknowledge through two-flop
# synchronizers, and the parameter words stay still while a request is in flight. Each direction is bounded by
# one core period so that the data arrives before its request is seen, and hold has no meaning there.
set_max_delay -ignore_clock_latency 800 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
