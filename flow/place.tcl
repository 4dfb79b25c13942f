# Timing-driven global placement
source flow/setup.tcl
read_db $results/7_stitch.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

global_placement -timing_driven -density $place_density

if {$spares} {
    source flow/spares.tcl
}

# Slew, capacitance and long wires
estimate_parasitics -placement
repair_design

write_db $results/8_place.odb
write_def $results/8_place.def
