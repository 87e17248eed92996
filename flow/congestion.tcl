# TRIAL GLOBAL ROUTE OF THE PLACED DATABASE
read_db $::env(DCU_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -allow_congestion -congestion_report_file $::env(DCU_CONGESTION)
