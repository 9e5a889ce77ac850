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

# SPINE
# The spine's macros are the snapshot macros clear of the core's south and north rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set spine {}
foreach inst [macro_instances $snap_macro] {
  set box [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [[$inst getBBox] $edge]}]
  if {[lindex $box 1] > $core_bottom + $row_height && [lindex $box 3] < $core_top - $row_height} {
    lappend spine [concat $box [$inst getOrient]]
  }
}

# SLOT BETWEEN THE COLUMNS
# The columns stand apart only for the well rule. The router took the slot
# between them for a way into the spine and led nets of both bands through its
# mouths, past the macros' pins there, to Metal5 over the macros. Closed below
# Metal5, it sends them to the corridors, and the blockage stays for the later routes.
set west_edge [tcl::mathfunc::min {*}[lmap box $spine {lindex $box 0}]]
set west_sides {}
set east_sides {}
foreach box $spine {
  if {[lindex $box 0] == $west_edge} {
    lappend west_sides [lindex $box 2]
  } else {
    lappend east_sides [lindex $box 0]
  }
}
set slot [list [tcl::mathfunc::max {*}$west_sides] [tcl::mathfunc::min {*}[lmap box $spine {lindex $box 1}]] \
  [tcl::mathfunc::min {*}$east_sides] [tcl::mathfunc::max {*}[lmap box $spine {lindex $box 3}]]]
foreach layer {Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $slot {ord::microns_to_dbu $value}]
}

# ROWS ACROSS THE PIN EDGES
# In the gcell row across a pin edge, Metal3 has only the strip of halo beside
# the macro, and traffic turning the spine's east end overfilled it by a track
# once layers were assigned. That row gets no Metal3, so such traffic is planned
# a row further out. The region reaches a halo past the edge, because only the
# gcells that it covers whole are cut.
foreach box $spine {
  lassign $box x0 y0 x1 y1 orient
  set edge [expr {$orient eq "MX" ? $y1 : $y0}]
  set_global_routing_region_adjustment [list $x0 [expr {$edge - $macro_halo}] $x1 [expr {$edge + $macro_halo}]] \
    -layer Metal3 -adjustment 1.0
}

# GLOBAL ROUTE
# Overflow that the router lets pass here is judged once the repairs are routed.
global_route -verbose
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
# overflow that they add. The first route's congestion markers are dropped,
# because a route that stores none writes the old ones into its report.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion_file $results/reports/4_1_groute_congestion.rpt
file delete $congestion_file
tee -variable route_log [list global_route -congestion_report_file $congestion_file -verbose]
source [file join [file dirname [info script]] spare_usage.tcl]
estimate_parasitics -global_routing
report_stage_slack 4_1_groute_slack.rpt "repaired on global routes"

# REPORTS
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/4_1_groute_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $results/reports/4_1_groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/4_1_groute_electrical.rpt
report_design_area > $results/reports/4_1_groute_area.rpt

# OVERFLOW
# Any overflow stops the flow, and the route is kept under another name for
# study. The last column of the router's summary is the total overflow in
# tracks, and the report lists the gcell edges over their adjusted capacity.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow_tracks]} {
  error "no congestion summary in the output of the global route"
}
set overflow_edges 0
if {[file exists $congestion_file]} {
  set congestion [open $congestion_file]
  set overflow_edges [regexp -all -line {^violation type:} [read $congestion]]
  close $congestion
}
if {($overflow_tracks > 0) != ($overflow_edges > 0)} {
  error "global route summary gives $overflow_tracks tracks over capacity, its report $overflow_edges gcell edges"
}
set report [open $results/reports/4_1_groute_slack.rpt a]
puts $report "overflow: $overflow_tracks tracks on $overflow_edges gcell edges"
close $report
if {$overflow_tracks > 0} {
  write_db $results/4_1_groute_overflow.odb
  error "global route leaves $overflow_tracks tracks over capacity on $overflow_edges gcell edges"
}

write_stage 4_1_groute
write_guides $results/4_1_groute.guide
