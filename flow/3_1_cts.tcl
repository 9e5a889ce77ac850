source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 2_place
load_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement
report_stage_slack 3_1_cts_slack.rpt "placed, ideal clocks" -new

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# FLOORPLAN LANDMARKS
# Rows and bands are read back from the placed snapshot macros, the keep-out from its blockage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set core_right [microns [$core xMax]]
set north_row_bottom $core_top
set south_row_top [microns [$core yMin]]
set spine_bottom $core_top
set spine_top [microns [$core yMin]]
set spine_east 0.0
foreach inst [macro_instances $snap_macro] {
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {$bottom <= [microns [$core yMin]] + $row_height} {
    set south_row_top [expr {max($south_row_top, $top)}]
  } elseif {$top >= $core_top - $row_height} {
    set north_row_bottom [expr {min($north_row_bottom, $bottom)}]
  } else {
    set spine_bottom [expr {min($spine_bottom, $bottom)}]
    set spine_top [expr {max($spine_top, $top)}]
    set spine_east [expr {max($spine_east, [microns [$box xMax]])}]
  }
}
set keepout_x $core_right
set keepout_y $core_top
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[microns [$box xMax]] >= $core_right && [microns [$box yMax]] >= $core_top} {
    set keepout_x [microns [$box xMin]]
    set keepout_y [microns [$box yMin]]
  }
}
set root_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set root_x [microns [[$root_pin getBBox] xCenter]]
puts [format "bands: south row top %.1f, spine %.1f to %.1f, east end %.1f, north row bottom %.1f, keep-out from (%.1f, %.1f)" \
  $south_row_top $spine_bottom $spine_top $spine_east $north_row_bottom $keepout_x $keepout_y]

# CLOCK GATE COPIES
# A gate whose registers spread over a band gets a subtree far slower than the
# free branches, which the builder balances only coarsely. Such a gate is
# copied, each copy taking the registers of one patch no wider than the
# stretch, so that every gated subtree stays about as short as a free one.

# Sinks as {x y iterm}, split along the longer side until each patch fits.
proc sink_patches {sinks stretch} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $stretch || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_patches [lrange $sorted 0 [expr {$half - 1}]] $stretch] \
    [sink_patches [lrange $sorted $half end] $stretch]]
}

proc copy_clock_gate {gate stretch} {
  set block [ord::get_db_block]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set patches [sink_patches $sinks [ord::microns_to_dbu $stretch]]
  set part 0
  foreach patch $patches {
    if {$part == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$part"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $patch {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
      }
    }
    set count [llength $patch]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $patch {lindex $sink 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $patch {lindex $sink 1}]] / $count}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr part
  }
  return [expr {$part - 1}]
}

set gate_copies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    incr gate_copies [copy_clock_gate $inst $clock_gate_stretch]
  }
}
puts "clock gates: $gate_copies copies"
check_supplies
detailed_placement

# CORE TRUNK
# The root stands in the north slot under the pin. The trunk runs down the east
# corridor just clear of the spine, with a tap at the east end of each band and
# one in the corridor, and the tree builder grows each tap's branch from there.
set trunk_x [expr {$spine_east + 20.0}]
set upper_y [expr {($spine_top + min($north_row_bottom, $keepout_y)) / 2}]
set lower_y [expr {($south_row_top + $spine_bottom) / 2}]
set corridor_x [expr {($spine_east + $core_right) / 2}]
set corridor_y [expr {($spine_bottom + $spine_top) / 2}]

set root [insert_buffer -net clk_core -buffer_cell $clock_root_cell \
  -location [list $root_x [expr {$core_top - 2 * $row_height}]] \
  -buffer_name clk_core_root -net_name clk_core_trunk]
set trunk_net [[[$block findInst [get_full_name $root]] findITerm X] getNet]

set upper_pins {}
set lower_pins {}
set corridor_pins {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set location [$inst getLocation]
  set x [microns [lindex $location 0]]
  set y [microns [lindex $location 1]]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {$x >= $spine_east && $y < $keepout_y} {
    lappend corridor_pins $pin
  } elseif {$y >= $corridor_y} {
    lappend upper_pins $pin
  } else {
    lappend lower_pins $pin
  }
}

foreach {region x y} [list upper $trunk_x $upper_y corridor $corridor_x $corridor_y lower $trunk_x $lower_y] {
  set pins [set ${region}_pins]
  puts "tap $region at ([format %.1f $x], [format %.1f $y]): [llength $pins] sinks"
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_root_cell -location [list $x $y] \
    -buffer_name clk_core_tap_$region -net_name clk_core_$region
}
detailed_placement

# CLOCK TREES
# The builder keeps the root, trunk and taps as the top of the core tree and
# balances every branch below them, gated and inverted ones included. IHP's
# fanout limit of 8 binds clock nets as well, so leaf clusters hold 8 pins.
clock_tree_synthesis -sink_clustering_size 8 -root_buf $clock_root_cell -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $results/reports/3_1_cts_tree.rpt
report_stage_slack 3_1_cts_slack.rpt "tree built, ideal budgets"

write_stage 3_1_cts
