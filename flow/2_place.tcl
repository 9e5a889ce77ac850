source [file join [file dirname [info script]] common.tcl]
read_stage 1_5_pdn
load_timing
set_routing_layers -signal $min_route_layer-$max_route_layer

proc report_slack {label} {
  set report [open $::results/reports/2_place_slack.rpt a]
  set worst [sta::format_time [sta::worst_slack_cmd max] 3]
  set total [sta::format_time [sta::total_negative_slack_cmd max] 3]
  puts $report [format "%-20s WNS %9s ns  TNS %11s ns" $label $worst $total]
  close $report
}
file delete $results/reports/2_place_slack.rpt

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_slack "global placement"

# REPAIR AND LEGALIZATION
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "legalized"

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $results/reports/2_place_paths.rpt
report_design_area > $results/reports/2_place_area.rpt

write_stage 2_place
write_verilog $results/2_place.v
