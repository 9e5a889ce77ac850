source [file join [file dirname [info script]] common.tcl]
source $outline_file
read_stage 2_place
load_timing

# Global routing of the placed design, only to read its congestion; nothing is saved.
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_file $results/reports/2_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file

# REGIONS OF THE FLOORPLAN
# Read back from the placed snapshot macros, as the pin stage does.
set spine_bottom $die_height
set spine_top 0.0
set spine_west $die_width
set spine_east 0.0
set south_row_top 0.0
foreach inst [macro_instances $snap_macro] {
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] \
    {ord::dbu_to_microns $value}] x0 y0 x1 y1
  if {$y0 <= $core_margin_y + 0.001} {
    set south_row_top [expr {max($south_row_top, $y1)}]
  } else {
    set spine_bottom [expr {min($spine_bottom, $y0)}]
    set spine_top [expr {max($spine_top, $y1)}]
    set spine_west [expr {min($spine_west, $x0)}]
    set spine_east [expr {max($spine_east, $x1)}]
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

# OVERFLOW BY REGION
set channel [open $congestion_file]
set text [read $channel]
close $channel
set entries [regexp -all -inline {congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
set listed [regexp -all {violation type:} $text]
if {[llength $entries] / 6 != $listed} {
  error "read [expr {[llength $entries] / 6}] of $listed entries of $congestion_file"
}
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
foreach region $regions {
  puts $report [format "%-18s %7d tracks over %6d edges" $region $overflow($region) $edges($region)]
}
close $report
