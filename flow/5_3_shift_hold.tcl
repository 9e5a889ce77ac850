source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 5_2_eco
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# SHIFT MODE
# The earlier stages time the functional mode, in which scan_en holds the scan
# paths still. Hold along the chains is mended here under the shift
# constraints, where the extra delay on a scan input costs the functional
# paths nothing.
set sdc_file $shift_sdc
load_tree_timing
read_routed_parasitics $results/5_2_eco.spef
report_stage_slack 5_3_shift_hold_slack.rpt "shift mode, extracted" -new

set misses 0
file delete -force $results/reports/5_3_shift_hold_drc.rpt
foreach scene [sta::scenes] {
  if {[worst_slack -min -scene [$scene name]] < $shift_hold_margin} {
    incr misses
  }
}
if {$misses > 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $shift_hold_margin
  detailed_placement
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $results/reports/5_3_shift_hold_drc.rpt -verbose 1
  filler_placement $fill_cells
  check_placement -verbose
}
check_supplies
check_antennas -report_file $results/reports/5_3_shift_hold_antenna.rpt
global_connect
write_stage 5_3_shift_hold

# EXTRACTED TIMING
if {$misses > 0} {
  extract_routed
  write_spef $results/5_3_shift_hold.spef
  read_routed_parasitics $results/5_3_shift_hold.spef
} else {
  file copy -force $results/5_2_eco.spef $results/5_3_shift_hold.spef
}
report_stage_slack 5_3_shift_hold_slack.rpt "shift mode, after the round"
set report [open $results/reports/5_3_shift_hold_slack.rpt a]
puts $report "router violations: [router_violations $results/reports/5_3_shift_hold_drc.rpt]"
close $report
