source [file join [file dirname [info script]] common.tcl]
read_stage 2_3_stitch
load_timing
set_routing_layers -signal $min_route_layer-$max_route_layer

# REPAIR AND LEGALIZATION
# The repair also builds the buffer tree of the scan enable.
estimate_parasitics -placement
report_slack 2_place_slack.rpt "stitched" -new
# With eight macros the scan links of some spare flops run long, and repair
# sized three of them up in the derivative's first pass. Spares keep their
# plan's cells, so there repair buffers such a net instead. Release 1.5's
# six-macro layout was placed without this hold and keeps its placement.
set spare_flops {}
if {[llength [macro_instances $snap_macro]] == 8} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend spare_flops $inst
    }
  }
}
repair_design
report_slack 2_place_slack.rpt "design repaired"

# Setup is repaired with some slack in hand, which the clock tree and the
# routes will take back. Logic is sized and buffered but not rebuilt, because
# rebuilt cones took equivalence from one minute to nine.
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
detailed_placement
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

# Spare islands keep these places through the tree and every later stage.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
check_supplies
check_constrained
estimate_parasitics -placement
report_slack 2_place_slack.rpt "legalized"

# REPORTS
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/2_place_paths.rpt
report_design_area > $results/reports/2_place_area.rpt

write_stage 2_place
write_verilog $results/2_place.v
