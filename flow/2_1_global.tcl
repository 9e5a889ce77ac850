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

# TAP GROUPS BY BAND
# With eight macros the correlator writes 512 bits at once. Each tap group m,
# with the logic that feeds only it, the wrapper of macro m and the tracker's
# select among the group's four taps, is fenced into
# a strip in front of that macro's pin edge, so that only the chip bus and the
# weights cross the spine. The fences hold for global placement alone, and
# later stages legalize and repair without them.
set snapshot [macro_instances $snap_macro]
set fences {}
if {[llength $snapshot] == 8} {
  set block [ord::get_db_block]
  proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_correlator\.tap_group\[(\d+)\]\.} $name -> index]} {
      return $index
    }
    if {[regexp {^u_snap_mem\.u_snap\[(\d+)\]\.} $name -> index]} {
      return $index
    }
    if {[regexp {^u_tracker\.g_band_select\.group_select\[(\d+)\]\.} $name -> index]} {
      return $index
    }
    return {}
  }

  # Seeds by name, then the cells whose every load lies in one group
  set group_of [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set index [unit_of $inst]
    if {$index ne {}} {
      dict set group_of [$inst getName] $index
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match u_correlator.* [$inst getName]] && ![dict exists $group_of [$inst getName]]} {
      lappend candidates $inst
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      set owners {}
      set loads 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        foreach load [[$term getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          incr loads
          set name [[$load getInst] getName]
          lappend owners [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "none"}]
        }
      }
      set owners [lsort -unique $owners]
      if {$loads > 0 && [llength $owners] == 1 && $owners ne "none"} {
        dict set group_of [$inst getName] $owners
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }

  # One strip a group, as wide as its macro, deep enough for its cells at the placement density
  set spine_west_edge 1e9
  set spine_east_edge -1e9
  set upper_groups {}
  set area [dict create]
  dict for {name index} $group_of {
    set master [[$block findInst $name] getMaster]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set area $index [expr {([dict exists $area $index] ? [dict get $area $index] : 0.0) + $cell_area}]
  }
  foreach macro $snapshot {
    set index [regsub {.*u_snap\\?\[(\d+)\\?\].*} [$macro getName] {\1}]
    lassign [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [[$macro getBBox] $edge]}] x0 y0 x1 y1
    set depth [expr {ceil([dict get $area $index] / ($place_density * ($x1 - $x0)) / $row_height) * $row_height}]
    if {[$macro getOrient] eq "MX"} {
      set box [list $x0 [expr {$y1 + $macro_halo}] $x1 [expr {$y1 + $macro_halo + $depth}]]
    } else {
      set box [list $x0 [expr {$y0 - $macro_halo - $depth}] $x1 [expr {$y0 - $macro_halo}]]
    }
    # The spine's macros face the bands across their pin edges
    if {$y0 > $core_bottom + $row_height && $y1 < $core_top - $row_height} {
      set spine_west_edge [expr {min($spine_west_edge, $x0)}]
      set spine_east_edge [expr {max($spine_east_edge, $x1)}]
      if {[$macro getOrient] eq "MX"} {
        set spine_north_edge $y1
        set upper_strip_end [lindex $box 3]
      } else {
        set spine_south_edge $y0
        set lower_strip_end [lindex $box 1]
      }
    }
    set pin_edge [expr {[$macro getOrient] eq "MX" ? $y1 : $y0}]
    if {$pin_edge > ($core_bottom + $core_top) / 2} {
      lappend upper_groups $index
    }
    set region [odb::dbRegion_create $block tap_group_$index]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region tap_group_$index]
    lappend fences $region $group
    puts [format "tap group %d: %.0f um2 in %.1f x %.1f um at (%.1f, %.1f)" $index [dict get $area $index] \
      [expr {$x1 - $x0}] $depth [lindex $box 0] [lindex $box 1]]
  }
  dict for {name index} $group_of {
    [$block findGroup tap_group_$index] addInst [$block findInst $name]
  }

  # SELECTS BY BAND
  # The tracker's tap select and the snapshot read select end in one part a
  # band, each over four groups' words or four macros. Each part is fenced
  # beside the spine in the band of its groups, so that one word a select
  # crosses the spine.
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_\w+\.g_band_\w+\.band_\w+\[(\d+)\]\.u_select\.} $name -> band]} {
      continue
    }
    set side [expr {4 * $band in $upper_groups ? "upper" : "lower"}]
    dict lappend select_cells $side $inst
  }
  foreach side {upper lower} {
    if {![info exists select_cells] || ![dict exists $select_cells $side]} {
      continue
    }
    set members [dict get $select_cells $side]
    set band_area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set band_area [expr {$band_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set depth [expr {ceil($band_area / ($place_density * ($spine_east_edge - $spine_west_edge)) / $row_height) * $row_height}]
    if {$side eq "upper"} {
      set box [list $spine_west_edge $upper_strip_end $spine_east_edge [expr {$upper_strip_end + $depth}]]
    } else {
      set box [list $spine_west_edge [expr {$lower_strip_end - $depth}] $spine_east_edge $lower_strip_end]
    }
    set region [odb::dbRegion_create $block select_$side]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region select_$side]
    lappend fences $region $group
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "%s band selects: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f)" $side [llength $members] \
      $band_area [expr {$spine_east_edge - $spine_west_edge}] $depth [lindex $box 0] [lindex $box 1]]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

foreach {region group} $fences {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
report_slack 2_1_global_slack.rpt "global placement" -new
check_supplies

write_stage 2_1_global
