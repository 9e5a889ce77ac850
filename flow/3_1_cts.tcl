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
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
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
puts [format "bands: south row top %.1f, spine %.1f to %.1f (middle %.1f), east end %.1f, north row bottom %.1f, keep-out from (%.1f, %.1f)" \
  $south_row_top $spine_bottom $spine_top $spine_middle $spine_east $north_row_bottom $keepout_x $keepout_y]

# CLOCK BANDS
# Clock sinks fall into three bands: the east corridor, and north or south of
# the spine's middle. No clock net may join the north and south bands, because
# the macros block Metal1 to Metal4 and the router takes such a net round the
# spine. Sinks go by the position of their pins, not of their cells, since the
# upper pair of the spine is mirrored and has its pins away from its origin.
proc pin_position {iterm} {
  set box [$iterm getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc clock_band {x y} {
  if {$x >= $::spine_east} {
    return corridor
  } elseif {$y >= $::spine_middle} {
    return north
  }
  return south
}

# CLOCK GATE AND INVERTER COPIES
# A gate whose registers spread over a band gets a subtree far slower than the
# free branches, which the builder balances only coarsely. Such a gate is
# copied, each copy taking the registers of one patch no wider than the
# stretch, so that every gated subtree stays about as short as a free one. In
# the core tree the patches are cut from one band each, and the inverters that
# clock the falling-edge flops of the macro wrappers are copied in the same
# way, since one of them serves every snapshot macro. The other clocks keep the
# patches by cell origin that their capture timing was closed with.

# Sinks as {x y iterm} in database units, split along the longer side until each patch fits.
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

proc copy_clock_driver {driver stretch by_band} {
  set block [ord::get_db_block]
  set output [$driver getFirstOutput]
  set driven_net [$output getNet]
  set bands {}
  foreach iterm [$driven_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$by_band} {
      set box [$iterm getBBox]
      set position [list [$box xCenter] [$box yCenter]]
      set band [clock_band {*}[lmap value $position {microns $value}]]
    } else {
      set position [[$iterm getInst] getLocation]
      set band all
    }
    dict lappend bands $band [list {*}$position $iterm]
  }
  set patches {}
  foreach band [lsort [dict keys $bands]] {
    lappend patches {*}[sink_patches [dict get $bands $band] [ord::microns_to_dbu $stretch]]
  }

  set part 0
  foreach patch $patches {
    if {$part == 0} {
      set cell $driver
    } else {
      set cell [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy$part"]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$driven_net getName]_copy$part"]
      $net setSigType CLOCK
      [$cell findITerm [[$output getMTerm] getName]] connect $net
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
  if {[dict size $bands] > 1} {
    puts "[$driver getName]: [join [lmap band [lsort [dict keys $bands]] {format "%s %d" $band [llength [dict get $bands $band]]}] {, }] sinks, $part copies"
  }
  return [expr {$part - 1}]
}

# Buffers, inverters and clock gates pass the clock on.
proc is_clock_path_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  } elseif {[$master getName] eq $::clock_gate_cell} {
    return 1
  }
  set lib_cell [get_lib_cells -of_objects [get_cells [string map {\\ {}} [$inst getName]]]]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# Gates and inverters on the clock ports' nets
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [[$block findBTerm [get_full_name $source]] getNet] [get_name $clock]
  }
}
set clock_drivers {}
foreach inst [$block getInsts] {
  if {![is_clock_path_cell $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $port_clocks [$iterm getNet]]} {
      lappend clock_drivers $inst [dict get $port_clocks [$iterm getNet]]
    }
  }
}

# Gates behind those inverters, such as the launch gates of the macro wrappers,
# are copied first, so that each of their copies is one sink of the inverter
# in its own band when the inverter is copied.
set inner_drivers {}
foreach {driver clock} $clock_drivers {
  foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_path_cell [$iterm getInst]]} {
      lappend inner_drivers [$iterm getInst] $clock
    }
  }
}
set driver_copies 0
foreach {driver clock} [concat $inner_drivers $clock_drivers] {
  incr driver_copies [copy_clock_driver $driver $clock_gate_stretch [expr {$clock eq "clk_core"}]]
}
puts "clock gates and inverters: [expr {[llength $clock_drivers] / 2}] on the ports' nets, [expr {[llength $inner_drivers] / 2}] behind them, $driver_copies copies"
check_supplies
detailed_placement

# CORE TRUNK
# The root stands in the north slot under the pin. The trunk runs down the east
# corridor just clear of the spine, with a tap for each band: at the east end of
# each half of the spine and in the corridor. The builder grows each tap's
# branch from there. Root and taps are held in place while the tree is built,
# since the builder otherwise moves them to the middle of their loads, which put
# the root south of the spine.
set trunk_x [expr {$spine_east + 20.0}]
set tap_places [list \
  north [list $trunk_x [expr {($spine_top + min($north_row_bottom, $keepout_y)) / 2}]] \
  corridor [list [expr {($spine_east + $core_right) / 2}] $spine_middle] \
  south [list $trunk_x [expr {($south_row_top + $spine_bottom) / 2}]]]

set root [insert_buffer -net clk_core -buffer_cell $clock_root_cell \
  -location [list $root_x [expr {$core_top - 2 * $row_height}]] \
  -buffer_name clk_core_root -net_name clk_core_trunk]
set trunk_net [[[$block findInst [get_full_name $root]] findITerm X] getNet]

set band_pins {north {} corridor {} south {}}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set band [clock_band {*}[pin_position $iterm]]
  dict lappend band_pins $band "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set held [list $root]
foreach band {north corridor south} {
  set pins [dict get $band_pins $band]
  set place [dict get $tap_places $band]
  puts [format "tap %s at (%.1f, %.1f): %d sinks" $band {*}$place [llength $pins]]
  lappend held [insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_root_cell -location $place \
    -buffer_name clk_core_tap_$band -net_name clk_core_$band]
}
set_dont_touch $held
detailed_placement

# CLOCK TREES
# The builder keeps the root, trunk and taps as the top of the core tree and
# balances every branch below them, gated and inverted ones included. IHP's
# fanout limit of 8 binds clock nets as well, so leaf clusters hold 8 pins.
# Cells are sized by load from four strengths within a slew aim. A tree of the
# two largest alone drew 10.6 mW at the workload, a quarter of the block.
clock_tree_synthesis -sink_clustering_size 8 -root_buf $clock_root_cell -buf_list $clock_buffers -max_slew $clock_slew
unset_dont_touch $held

# Spare flops are sinks now, so repair may no longer touch them.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops held: $spare_flops"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $results/reports/3_1_cts_tree.rpt
report_stage_slack 3_1_cts_slack.rpt "tree built, ideal budgets"

# SPINE CROSSINGS
# Every net of the core tree, from the port down, whose pins west of the
# corridor lie on both sides of the spine's middle. The largest such span is
# logged, and any at all stops the stage.
set crossings {}
set nets [list [[$block findBTerm clk_core] getNet]]
set visited {}
while {$nets ne {}} {
  set nets [lassign $nets net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  set ys {north {} south {}}
  foreach iterm [$net getITerms] {
    lassign [pin_position $iterm] x y
    set band [clock_band $x $y]
    if {$band ne "corridor"} {
      dict lappend ys $band $y
    }
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_path_cell $inst]} {
      set output [$inst getFirstOutput]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  if {[dict get $ys north] ne {} && [dict get $ys south] ne {}} {
    set span [expr {[tcl::mathfunc::max {*}[dict get $ys north]] - [tcl::mathfunc::min {*}[dict get $ys south]]}]
    lappend crossings [list [$net getName] $span]
  }
}
set crossings [lsort -real -decreasing -index 1 $crossings]
if {$crossings eq {}} {
  puts "spine crossings: none of [dict size $visited] core clock nets spans the spine's middle"
} else {
  puts [format "spine crossings: %d of %d core clock nets, largest span %.1f um on %s" \
    [llength $crossings] [dict size $visited] [lindex $crossings 0 1] [lindex $crossings 0 0]]
  error "core clock nets span the spine: [join [lmap crossing [lrange $crossings 0 4] {format "%s %.1f um" {*}$crossing}] {, }]"
}

write_stage 3_1_cts
