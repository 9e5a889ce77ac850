source [file join [file dirname [info script]] 3_0_settings.tcl]
read_stage 2_1_global
set_routing_layers -signal $min_route_layer-$max_route_layer

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# REGIONS WITHOUT ISLANDS
# Macros with their halos, placement blockages (the keep-out and the lane
# beside the spine), and the rows in front of the spine's pin edges.
set core [box_microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set forbidden {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend forbidden [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  if {[[$inst getMaster] getName] eq $snap_macro && $y0 > $core_y0 + $row_height} {
    set edge [expr {[$inst getOrient] eq "MX" ? $y1 : $y0}]
    lappend forbidden [list [expr {$x0 - $macro_halo}] [expr {$edge - $spare_pin_edge_clear}] \
      [expr {$x1 + $macro_halo}] [expr {$edge + $spare_pin_edge_clear}]]
  }
}
foreach blockage [$block getBlockages] {
  lappend forbidden [box_microns [$blockage getBBox]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc allowed {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
    return 0
  }
  foreach region $::forbidden {
    if {[overlaps $box $region]} {
      return 0
    }
  }
  return 1
}

# CONGESTION OF THE PLACED DESIGN
# A global route of the global placement, with the route stage's layer shares
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set grid [$block getGCellGrid]
set grid_x [lmap edge [$grid getGridX] {microns $edge}]
set grid_y [lmap edge [$grid getGridY] {microns $edge}]
set gcell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set route_layers [lmap name [lrange $signal_layers 1 end] {$tech findLayer $name}]

proc usage {ix iy} {
  global grid route_layers gcell_usage
  if {![info exists gcell_usage($ix,$iy)]} {
    set used 0.0
    set capacity 0.0
    foreach layer $route_layers {
      set used [expr {$used + [$grid getUsage $layer $ix $iy]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $ix $iy]}]
    }
    set gcell_usage($ix,$iy) [expr {$capacity > 0 ? $used / $capacity : 1.0}]
  }
  return $gcell_usage($ix,$iy)
}

proc box_usage {box} {
  global grid_x grid_y gcell_size
  lassign $box x0 y0 x1 y1
  set highest 0.0
  set first_x [expr {int(($x0 - [lindex $grid_x 0]) / $gcell_size)}]
  set last_x [expr {min(int(($x1 - [lindex $grid_x 0]) / $gcell_size), [llength $grid_x] - 1)}]
  set first_y [expr {int(($y0 - [lindex $grid_y 0]) / $gcell_size)}]
  set last_y [expr {min(int(($y1 - [lindex $grid_y 0]) / $gcell_size), [llength $grid_y] - 1)}]
  for {set ix $first_x} {$ix <= $last_x} {incr ix} {
    for {set iy $first_y} {$iy <= $last_y} {incr iy} {
      set highest [expr {max($highest, [usage $ix $iy])}]
    }
  }
  return $highest
}

# ISLAND CONTENTS
set db [ord::get_db]
set island_cells {}
set island_width 0.0
foreach {kind cell count} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell for spare kind $kind"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend island_cells $kind $n $master
    set island_width [expr {$island_width + [microns [$master getWidth]]}]
  }
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set low_inputs 0
set flops 0
foreach {kind n master} $island_cells {
  if {$kind eq "flop"} {
    incr low_inputs
    incr flops
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr low_inputs
    }
  }
}
set low_ties [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($flops + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set island_width [expr {$island_width + ($low_ties + $high_ties) * [microns [$tie_low getWidth]]}]
set island_rows [expr {int(ceil($island_width / $spare_row_width))}]
set island_size [list $spare_row_width [expr {$island_rows * $row_height}]]

# ISLAND GRID
# A point is covered within the plan's shortest distance, less the island's
# own half extent. Islands are aimed at the grid points whose column and row
# add up to an even number, since the diamonds of that reach around them
# cover the plane at half the count of a square grid. The odd points take
# what is left where macros pushed an island away.
proc island_box {x y} {
  lassign $::island_size width height
  return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}
set cover [expr {[tcl::mathfunc::min {*}[dict values $spare_max_distance]] - ([lindex $island_size 0] + [lindex $island_size 1]) / 2}]
set spacing $spare_pitch
if {$cover < $spacing} {
  error [format "islands cover %.1f um, less than the grid spacing of %.1f um" $cover $spacing]
}

proc grid_point {x y parity} {
  global core_x0 core_y0 spacing
  set column [expr {int(floor(($x - $core_x0) / $spacing))}]
  set row [expr {int(floor(($y - $core_y0) / $spacing))}]
  set best {}
  foreach {dx dy} {0 0 1 0 0 1 1 1} {
    set c [expr {$column + $dx}]
    set r [expr {$row + $dy}]
    if {($c + $r) % 2 != $parity} continue
    set distance [expr {abs($core_x0 + $c * $spacing - $x) + abs($core_y0 + $r * $spacing - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $c $r]
    }
  }
  return [lrange $best 1 2]
}

# LOGIC
# Global placement leaves some cells over the macros, which legalization
# moves out to their edges, so those are left to the islands beside them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_microns [$inst getBBox]]
  }
}
set points {}
set over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|tap|antenna|decap|tie} [$master getName]]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set inside 0
  foreach box $macro_boxes {
    if {[overlaps [list $x $y $x $y] $box]} {
      set inside 1
    }
  }
  if {$inside} {
    incr over_macros
    continue
  }
  lappend points $x $y
}

# Repair pulls the cells at the pins towards them after the islands are
# fixed, so a product may have the pins covered as if they were cells.
if {[info exists spare_cover_pins] && $spare_cover_pins} {
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      lassign [box_microns [$bpin getBBox]] x0 y0 x1 y1
      lappend points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
  }
}

set nearest [lrepeat [expr {[llength $points] / 2}] 1e9]

# ISLAND PLACES
# Grid points are taken from the most open logic down. An island is aimed at
# the centre of the logic that no island covers yet and takes the nearest
# place whose gcells are not crowded, else the least crowded allowed place,
# never onto another island.
set island_boxes {}
proc taken {box} {
  lassign $box x0 y0 x1 y1
  set gap $::row_height
  foreach other $::island_boxes {
    if {[overlaps [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]] $other]} {
      return 1
    }
  }
  return 0
}

set islands {}
set crowded_places 0
set no_place {}
proc free_name {x y} {
  global core_x0 core_y0 spacing island_names
  set column [expr {round(($x - $core_x0) / $spacing)}]
  set row [expr {round(($y - $core_y0) / $spacing)}]
  set names {}
  for {set c [expr {$column - 2}]} {$c <= $column + 2} {incr c} {
    for {set r [expr {$row - 2}]} {$r <= $row + 2} {incr r} {
      if {$c < 0 || $r < 0} continue
      lappend names [list [expr {abs($core_x0 + $c * $spacing - $x) + abs($core_y0 + $r * $spacing - $y)}] [format "c%02dr%02d" $c $r]]
    }
  }
  foreach entry [lsort -real -index 0 $names] {
    if {[lindex $entry 1] ni $island_names} {
      lappend island_names [lindex $entry 1]
      return [lindex $entry 1]
    }
  }
  error "no free island name near ($x, $y)"
}

# The last round takes what both grids left, with a wider search.
set island_names {}
foreach {parity window} {0 0.5 1 0.5 0 1.0} {
  array unset open
  set index 0
  foreach {x y} $points {
    if {[lindex $nearest $index] > $cover} {
      lappend open([join [grid_point $x $y $parity] ,]) $index
    }
    incr index
  }
  set order {}
  foreach key [array names open] {
    lappend order [list $key [llength $open($key)]]
  }
  set order [lsort -integer -decreasing -index 1 [lsort -index 0 $order]]

  foreach entry $order {
    set key [lindex $entry 0]
    set members {}
    foreach index $open($key) {
      if {[lindex $nearest $index] > $cover} {
        lappend members $index
      }
    }
    if {$members eq {}} continue
    set aim_x [expr {[tcl::mathop::+ {*}[lmap index $members {lindex $points [expr {2 * $index}]}]] / [llength $members]}]
    set aim_y [expr {[tcl::mathop::+ {*}[lmap index $members {lindex $points [expr {2 * $index + 1}]}]] / [llength $members]}]

    set candidates {}
    set half [expr {$spacing * $window}]
    for {set x [expr {$aim_x - $half}]} {$x <= $aim_x + $half} {set x [expr {$x + $gcell_size}]} {
      for {set y [expr {$aim_y - $half}]} {$y <= $aim_y + $half} {set y [expr {$y + $gcell_size}]} {
        set box [island_box $x $y]
        if {[allowed $box] && ![taken $box]} {
          lappend candidates [list [expr {abs($x - $aim_x) + abs($y - $aim_y)}] $x $y [box_usage $box]]
        }
      }
    }
    if {$candidates eq {}} {
      lappend no_place [format "(%.0f, %.0f)" $aim_x $aim_y]
      continue
    }
    set candidates [lsort -real -index 0 $candidates]
    set chosen {}
    foreach candidate $candidates {
      if {[lindex $candidate 3] <= $spare_crowded} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq {}} {
      set chosen [lindex [lsort -real -index 3 $candidates] 0]
      incr crowded_places
    }
    lassign $chosen distance x y
    lappend islands [list [free_name $x $y] {*}$chosen [llength $members]]
    lappend island_boxes [island_box $x $y]
    set index 0
    foreach {point_x point_y} $points {
      set reach [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$reach < [lindex $nearest $index]} {
        lset nearest $index $reach
      }
      incr index
    }
  }
}
set islands [lsort -index 0 $islands]
set uncovered 0
foreach distance $nearest {
  if {$distance > $cover} {
    incr uncovered
  }
}

# ROW AND SITE OF A PLACE
set row_orient {}
foreach db_row [$block getRows] {
  dict set row_orient [[$db_row getBBox] yMin] [$db_row getOrient]
}
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set core_x0_dbu [[$block getCoreArea] xMin]
set core_y0_dbu [[$block getCoreArea] yMin]

proc place_cell {inst x y} {
  global site_dbu row_dbu core_x0_dbu core_y0_dbu row_orient
  set x_dbu [expr {$core_x0_dbu + round(([ord::microns_to_dbu $x] - $core_x0_dbu) / double($site_dbu)) * $site_dbu}]
  set y_dbu [expr {$core_y0_dbu + int(floor(([ord::microns_to_dbu $y] - $core_y0_dbu) / double($row_dbu))) * $row_dbu}]
  $inst setOrient [dict get $row_orient $y_dbu]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
}

# CELLS
# Gates have every input tied low, so each output is static, and float their
# outputs. Flops join the core clock and scan enable here and the chains at
# stitching; they stay free of dont_touch until the tree is built.
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set created 0
foreach island $islands {
  lassign $island name distance x y crowding
  set prefix spare_$name
  lassign [island_box $x $y] left bottom
  set cursor_x $left
  set cursor_y $bottom
  set instances {}
  foreach {kind n master} $island_cells {
    lappend instances [odb::dbInst_create $block $master ${prefix}_$kind$n] $kind
  }
  set low_pins {}
  set high_pins {}
  foreach {inst kind} $instances {
    if {$kind eq "flop"} {
      lappend low_pins [$inst findITerm D]
      lappend high_pins [$inst findITerm RESET_B]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }
  foreach {pins master level suffix} [list $low_pins $tie_low lo tielo $high_pins $tie_high hi tiehi] {
    set tie_pin [expr {$level eq "lo" ? "L_LO" : "L_HI"}]
    set index 0
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block $master ${prefix}_$suffix$index]
      set net [odb::dbNet_create $block ${prefix}_$level$index]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend instances $tie $suffix
      incr index
    }
  }
  foreach {inst kind} $instances {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach {inst kind} $instances {
    set width [microns [[$inst getMaster] getWidth]]
    if {$cursor_x + $width > $left + $spare_row_width} {
      set cursor_x $left
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    place_cell $inst $cursor_x $cursor_y
    set cursor_x [expr {$cursor_x + $width}]
    incr created
  }
}
check_supplies

# REPORT
set report [open $results/reports/2_2_spares.rpt w]
puts $report [format "%-8s %9s %9s %8s %10s %8s" island x y moved crowding covers]
foreach island $islands {
  lassign $island name distance x y crowding logic_count
  puts $report [format "%-8s %9.1f %9.1f %8.1f %10.2f %8d" $name $x $y $distance $crowding $logic_count]
}
puts $report ""
puts $report "logic centres with no allowed place near: [expr {$no_place eq {} ? "none" : $no_place}]"
puts $report "islands placed on crowded gcells: $crowded_places"
puts $report [format "logic cells farther than %.1f um from an island centre: %d (%d cells over macros left out)" $cover $uncovered $over_macros]
puts $report [format "%d islands of %d cells (%d ties), %d spare cells in all, grid spacing %.1f um, cover %.1f um" \
  [llength $islands] [expr {[llength $island_cells] / 3 + $low_ties + $high_ties}] [expr {$low_ties + $high_ties}] $created $spacing $cover]
close $report

write_stage 2_2_spares
