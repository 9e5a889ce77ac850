source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 3_1_cts
set_routing_layers -signal $min_route_layer-$max_route_layer

# PORT BUDGETS
# Port delays count from the mean arrival at the port registers, which the
# constraints can only find once the tree is built.
load_tree_timing
estimate_parasitics -placement
report_stage_slack 3_2_repair_slack.rpt "tree, budgets at the tree" -new

# REPAIR
# Both corners are loaded, so hold is mended at the fast corner while setup is
# held at the slow one. The hold margin is for the SRAM inputs, whose hold
# time leaves little once the wires are extracted.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_stage_slack 3_2_repair_slack.rpt "repaired, legalized"

# REPORTS
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/3_2_repair_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $results/reports/3_2_repair_paths.rpt
report_design_area > $results/reports/3_2_repair_area.rpt
set report_stage 3_2_repair
source $repo_dir/scripts/clock_report.tcl

write_stage 3_2_repair
