source [file join [file dirname [info script]] common.tcl]
source $outline_file
read_stage 1_1_floorplan

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# MACROS BY ROLE
# Snapshot macros are ordered by their index, which is the tap group they hold.
set snapshot [macro_instances $snap_macro]
set phase [macro_instances $phase_macro]
if {[llength $phase] != 1 || [llength $snapshot] % 2 != 0 || [llength $snapshot] < 6} {
  error "expected one phase macro and six or eight snapshot macros, found [llength $phase] and [llength $snapshot]"
}
proc snapshot_index {inst} {
  if {![regexp {u_snap\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "no snapshot index in [$inst getName]"
  }
  return $index
}
set snapshot [lsort -command {apply {{a b} {expr {[snapshot_index $a] - [snapshot_index $b]}}}} $snapshot]

set macro_width [ord::dbu_to_microns [[[lindex $snapshot 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $snapshot 0] getMaster] getHeight]]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]

# COLUMNS
# The spine's pairs stand side by side. A centre gap drew more nets between the
# bands than its tracks could carry, so its width is left to the east corridor.
set west_column $core_left
set east_column [snap_up [expr {$west_column + $macro_width + $macro_well_gap}] $site_width]
set spine_west_column [snap_up [expr {$core_left + $spine_west}] $site_width]
set spine_east_column [snap_up [expr {$spine_west_column + $macro_width + $macro_well_gap}] $site_width]

# ROWS
# The bands below and above the spine get the same height up to the north row.
# Without a north row the spine stays where it is, and the upper band also takes
# the row's place, which leaves more room between the spine's pin edge and the keep-out.
set south_row $core_bottom
set north_row [snap_down [expr {$core_top - $macro_height}] $row_height]
set back_to_back [snap_up [expr {$macro_height + $macro_well_gap}] $row_height]
set spine_height [expr {$back_to_back + $macro_height}]
set band [expr {($north_row - $south_row - $macro_height - $spine_height) / 2}]
set spine_south [snap_down [expr {$south_row + $macro_height + $band}] $row_height]
set spine_north [expr {$spine_south + $back_to_back}]

# PLACEMENT
# Pins of every macro lie on its south edge in R0, so MX turns them north.
if {[llength $snapshot] == 8} {
  lassign $snapshot north_west north_east spine_north_west spine_north_east \
    spine_south_west spine_south_east south_west south_east
  place_fixed $north_west $west_column $north_row R0
  place_fixed $north_east $east_column $north_row R0
} else {
  # Six macros: the north row goes first.
  lassign $snapshot spine_north_west spine_north_east \
    spine_south_west spine_south_east south_west south_east
}
place_fixed $spine_north_west $spine_west_column $spine_north MX
place_fixed $spine_north_east $spine_east_column $spine_north MX
place_fixed $spine_south_west $spine_west_column $spine_south R0
place_fixed $spine_south_east $spine_east_column $spine_south R0
place_fixed $south_west $west_column $south_row MX
place_fixed $south_east $east_column $south_row MX

set phase_column [snap_up [expr {$east_column + $macro_width + $macro_well_gap}] $site_width]
place_fixed [lindex $phase 0] $phase_column $south_row MX

# WEST CORRIDOR
# The corridor holds no cells, so that all of its tracks serve nets between the
# bands. Cells placed there took them for local wiring.
create_blockage -region [list $core_left $spine_south $spine_west_column [expr {$spine_north + $macro_height}]]

# HALOS
# No rows are left under or around a macro, so neither cells nor rails reach it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set report [open $results/reports/1_2_macros.rpt w]
foreach inst [concat $snapshot $phase] {
  set box [$inst getBBox]
  puts $report [format "%-48s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $report [format "bands %.2f um, east corridor %.2f um, spine %.2f to %.2f um" $band \
  [expr {$core_right - $spine_east_column - $macro_width}] $spine_south [expr {$spine_north + $macro_height}]]
if {[llength $snapshot] == 8} {
  puts $report [format "north slot %.2f um" [expr {$die_width - $keepout_side - $east_column - $macro_width}]]
}
close $report

write_stage 1_2_macros
