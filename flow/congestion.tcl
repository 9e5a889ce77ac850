source [file join [file dirname [info script]] common.tcl]
read_stage 2_place
load_timing

# Global routing of the placed design, only to read its congestion; nothing is saved.
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $results/reports/2_congestion.rpt
