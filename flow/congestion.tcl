source [file join [file dirname [info script]] 3_0_settings.tcl]
source $outline_file
read_stage 2_place
load_timing

# Global routing of the placed design, only to read its congestion; nothing is saved.
# The layers keep the share of their tracks that the route stage gives them.
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# REGIONS OF THE FLOORPLAN
# Read back from the placed snapshot macros, as the pin stage does. A north
# row's macros belong to no region of their own, and the band below them is
# the upper band.
set spine_bottom $die_height
set spine_top 0.0
set spine_west $die_width
set spine_east 0.0
set south_row_top 0.0
set spine {}
foreach inst [macro_instances $snap_macro] {
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] \
    {ord::dbu_to_microns $value}] x0 y0 x1 y1
  if {$y0 <= $core_margin_y + 0.001} {
    set south_row_top [expr {max($south_row_top, $y1)}]
  } elseif {$y1 >= $die_height - $core_margin_y - $row_height} {
    continue
  } else {
    set spine_bottom [expr {min($spine_bottom, $y0)}]
    set spine_top [expr {max($spine_top, $y1)}]
    set spine_west [expr {min($spine_west, $x0)}]
    set spine_east [expr {max($spine_east, $x1)}]
    lappend spine [list $x0 $y0 $x1 $y1 [$inst getOrient]]
  }
}
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]

proc region_of {x y} {
  global spine_bottom spine_top spine_west spine_east south_row_top keepout_x keepout_y macro_halo
  if {$x >= $keepout_x && $y >= $keepout_y} {
    return keep-out
  }
  if {$y < $south_row_top + $macro_halo} {
    return "south row"
  }
  if {$x > $spine_east + $macro_halo} {
    return "east corridor"
  }
  if {$y >= $spine_bottom - $macro_halo && $y <= $spine_top + $macro_halo} {
    return [expr {$x < $spine_west - $macro_halo ? "west corridor" : "spine and halos"}]
  }
  return [expr {$y < $spine_bottom ? "lower band" : "upper band"}]
}

# SPINE CAPACITY
# The slot between the spine's columns is closed below Metal5, and the rows
# across its pin edges get no Metal3, as in the route stage.
set slot_west $spine_east
set slot_east $spine_east
foreach box $spine {
  lassign $box x0 y0 x1 y1 orient
  if {$x0 == $spine_west} {
    set slot_west [expr {min($slot_west, $x1)}]
  } else {
    set slot_east [expr {min($slot_east, $x0)}]
  }
  set edge [expr {$orient eq "MX" ? $y1 : $y0}]
  set_global_routing_region_adjustment [list $x0 [expr {$edge - $macro_halo}] $x1 [expr {$edge + $macro_halo}]] \
    -layer Metal3 -adjustment 1.0
}
foreach layer {Metal2 Metal3 Metal4} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value [list $slot_west $spine_bottom $slot_east $spine_top] {ord::microns_to_dbu $value}]
}

# GLOBAL ROUTE
set congestion_file $results/reports/2_congestion.rpt
file delete $congestion_file
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $congestion_file]

# OVERFLOW BY REGION
# The router writes no report where nothing overflows, so its summary, whose
# last column is the total overflow in tracks, must agree with the report.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow_tracks]} {
  error "no congestion summary in the output of the global route"
}
set text ""
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set text [read $channel]
  close $channel
}
set entries [regexp -all -inline {congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
set listed [regexp -all {violation type:} $text]
if {[llength $entries] / 6 != $listed || ($listed == 0 && $overflow_tracks > 0)} {
  error "read [expr {[llength $entries] / 6}] of $listed entries of $congestion_file for $overflow_tracks tracks over capacity"
}

# The report can list a gcell over capacity in the two-dimensional plan that
# the layers then carry, with a summary of zero. Such entries are counted by
# region like any other, and the summary's total is written beside them.
set summary_line [format "router summary: %d tracks over capacity on the layers, %d gcells listed in the report" \
  $overflow_tracks $listed]
set regions {"west corridor" "spine and halos" "east corridor" "upper band" "lower band" "south row" keep-out}
foreach region $regions {
  set overflow($region) 0
  set edges($region) 0
}
foreach {match tracks x0 y0 x1 y1} $entries {
  set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  incr overflow($region) $tracks
  incr edges($region)
}
set report [open $results/reports/2_congestion_regions.rpt w]
puts $report $summary_line
foreach region $regions {
  puts $report [format "%-18s %7d tracks over %6d edges" $region $overflow($region) $edges($region)]
}
close $report
