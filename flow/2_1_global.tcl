source [file join [file dirname [info script]] common.tcl]
read_stage 1_5_pdn
load_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
check_constrained

# LANE BESIDE THE SPINE
# A lane beside the spine's east side, reaching past both its ends, holds no
# cells. The nets between the bands that take the east corridor run there with
# the core clock trunk. Without it the corridor's logic packs against the spine
# and takes their tracks, while the corridor's outer half stays nearly empty.
set core [[ord::get_db_block] getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set spine {}
foreach inst [macro_instances $snap_macro] {
  set box [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [[$inst getBBox] $edge]}]
  if {[lindex $box 1] > $core_bottom + $row_height && [lindex $box 3] < $core_top - $row_height} {
    lappend spine $box
  }
}
set lane_west [expr {[tcl::mathfunc::max {*}[lmap box $spine {lindex $box 2}]] + $macro_halo}]
set lane_width 30.0
set lane_reach 40.0                   ;# past the halo at each end of the spine
create_blockage -region [list $lane_west \
  [expr {[tcl::mathfunc::min {*}[lmap box $spine {lindex $box 1}]] - $macro_halo - $lane_reach}] \
  [expr {$lane_west + $lane_width}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $spine {lindex $box 3}]] + $macro_halo + $lane_reach}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_slack 2_1_global_slack.rpt "global placement" -new
check_supplies

write_stage 2_1_global
