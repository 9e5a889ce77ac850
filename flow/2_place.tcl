source [file join [file dirname [info script]] common.tcl]
read_stage 2_2_stitch
load_timing
set_routing_layers -signal $min_route_layer-$max_route_layer

# REPAIR AND LEGALIZATION
# The repair also builds the buffer tree of the scan enable.
estimate_parasitics -placement
report_slack 2_place_slack.rpt "stitched" -new
repair_design
detailed_placement
check_placement -verbose
check_supplies
check_constrained
estimate_parasitics -placement
report_slack 2_place_slack.rpt "legalized"

# In the functional mode the scan inputs reach only deselected scan pins, and the
# first flop of a core chain takes its edge half a cycle after scan_in, so their
# paths are reported apart from the functional ones.
set functional_starts [all_registers]
foreach port [all_inputs] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend functional_starts $port
  }
}
set worst_path [lindex [find_timing_paths -from $functional_starts -path_delay max -sort_by_slack -group_path_count 1] 0]
set report [open $results/reports/2_place_slack.rpt a]
puts $report [format "%-20s WNS %9.3f ns  from %s" "functional starts" \
  [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]]]
close $report

# REPORTS
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/2_place_paths.rpt
report_design_area > $results/reports/2_place_area.rpt

write_stage 2_place
write_verilog $results/2_place.v
