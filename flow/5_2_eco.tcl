source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 5_1_route
load_tree_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
read_routed_parasitics $results/5_1_route.spef
report_stage_slack 5_2_eco_slack.rpt "routed, extracted" -new

# ECO ROUND
# Drivers whose routed load or slew comes within the margin of its limit, and
# endpoints that miss on the extracted wires, are mended, and only the nets
# that the edits touch are routed again. The wires are timed at maximum RC at
# the slow corner, as sign-off times them.
file delete -force $results/reports/5_2_eco_drc.rpt
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $results/reports/5_2_eco_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
check_supplies
check_antennas -report_file $results/reports/5_2_eco_antenna.rpt
global_connect
write_stage 5_2_eco

# EXTRACTED TIMING
extract_routed
write_spef $results/5_2_eco.spef
read_routed_parasitics $results/5_2_eco.spef
report_stage_slack 5_2_eco_slack.rpt "after the ECO round"
set report [open $results/reports/5_2_eco_slack.rpt a]
puts $report "router violations: [router_violations $results/reports/5_2_eco_drc.rpt]"
close $report
