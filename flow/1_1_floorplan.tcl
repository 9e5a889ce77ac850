source [file join [file dirname [info script]] common.tcl]
source $outline_file

read_libraries
read_verilog $netlist
link_design $design
load_timing

# DIE, CORE AND ROWS
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# TRACKS
# The kit's own Metal pitches miss the cell pins, so all five signal layers use the site grid.
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# KEEP-OUT
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
set keepout_box [list \
  [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $block_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# Rows that reach into the keep-out are shortened to end on a site before it.
set keepout_x_dbu [lindex $keepout_box 0]
set keepout_y_dbu [lindex $keepout_box 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y_dbu || [$box xMax] <= $keepout_x_dbu} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set sites [expr {($keepout_x_dbu - [lindex $origin 0]) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $step
}

# REPORT
set report [open $results/reports/1_1_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, area %.4f mm2, width over height %.4f" \
  $die_width $die_height [expr {$die_width * $die_height * 1e-6}] [expr {$die_width / $die_height}]]
puts $report [format "keep-out side %.3f um, from x %.3f y %.3f to the north-east corner" \
  $keepout_side $keepout_x $keepout_y]
close $report

write_stage 1_1_floorplan
