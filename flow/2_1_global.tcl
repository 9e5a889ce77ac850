source [file join [file dirname [info script]] common.tcl]
read_stage 1_5_pdn
load_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
check_constrained

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_slack 2_1_global_slack.rpt "global placement" -new
check_supplies

write_stage 2_1_global
