source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 4_1_groute
load_tree_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {![grt::have_routes]} {
  read_guides $results/4_1_groute.guide
}

# ANTENNAS
# Diodes go in on the global routes, and the router cures what its own wires add.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# FILL
# Fill cells only, placed before the wires: IHP's decap cells break M1.b.
filler_placement $fill_cells
check_placement -verbose
check_supplies

# DETAILED ROUTE
detailed_route -output_drc $results/reports/5_1_route_drc.rpt -verbose 1
check_antennas -report_file $results/reports/5_1_route_antenna.rpt
global_connect

# Database and DEF are written before extraction, which drops the router's patches.
write_stage 5_1_route

# EXTRACTED TIMING
extract_routed
write_spef $results/5_1_route.spef
read_routed_parasitics $results/5_1_route.spef
report_stage_slack 5_1_route_slack.rpt "routed, extracted" -new
set report [open $results/reports/5_1_route_slack.rpt a]
puts $report "router violations: [router_violations $results/reports/5_1_route_drc.rpt]"
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/5_1_route_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $results/reports/5_1_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/5_1_route_electrical.rpt
report_design_area > $results/reports/5_1_route_area.rpt
set report_stage 5_1_route
source $repo_dir/scripts/clock_report.tcl
