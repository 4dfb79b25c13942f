# Congestion of the placed design by a trial global route; the database is not kept.
source flow/setup.tcl
read_db $results/8_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose
