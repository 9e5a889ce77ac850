source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 3_2_repair
load_tree_timing
set_routing_layers -signal $min_route_layer-$max_route_layer

# LAYER CAPACITY
# Crowding Metal2 slows the detailed route most, so it and Metal3 give up more
# of their tracks to pin access than the upper layers.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Overflow stops the stage here, before any detailed routing is tried.
global_route -congestion_report_file $results/reports/4_1_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slack 4_1_groute_slack.rpt "global route" -new

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies
global_route -end_incremental

# The repaired design is routed afresh, since incremental updates leave the
# overflow that they add.
global_route -congestion_report_file $results/reports/4_1_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_slack 4_1_groute_slack.rpt "repaired on global routes"

# REPORTS
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/4_1_groute_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $results/reports/4_1_groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/4_1_groute_electrical.rpt
report_design_area > $results/reports/4_1_groute_area.rpt

# OVERFLOW
# Every gcell edge over its adjusted capacity stands in the congestion report.
# A route over the allowance is kept under another name for study and stops the flow.
set congestion [open $results/reports/4_1_groute_congestion.rpt]
set text [read $congestion]
close $congestion
set overflow_edges [regexp -all -line {^violation type:} $text]
set overflow_tracks 0
foreach {match tracks} [regexp -all -inline -line {congestion:(\d+)$} $text] {
  set overflow_tracks [expr {max($overflow_tracks, $tracks)}]
}
set report [open $results/reports/4_1_groute_slack.rpt a]
puts $report "overflow: $overflow_edges gcell edges, at most $overflow_tracks tracks over on one"
close $report
if {$overflow_edges > $route_overflow_edges || $overflow_tracks > $route_overflow_tracks} {
  write_db $results/4_1_groute_overflow.odb
  error "global route leaves $overflow_edges gcell edges over capacity"
}

write_stage 4_1_groute
write_guides $results/4_1_groute.guide
