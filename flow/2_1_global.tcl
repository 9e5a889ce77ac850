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
create_blockage -region [list $lane_west \
  [expr {[tcl::mathfunc::min {*}[lmap box $spine {lindex $box 1}]] - $macro_halo - $lane_reach}] \
  [expr {$lane_west + $lane_width}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $spine {lindex $box 3}]] + $macro_halo + $lane_reach}]]

# CORNERS OF THE LANE
# Nets between a band and the lane turn at the spine's east corners, in the
# gcell rows across the pin edges. Where a product sets a size, those corners
# hold no cells either, so that the turns keep the tracks there.
if {$lane_corner > 0} {
  set spine_east [tcl::mathfunc::max {*}[lmap box $spine {lindex $box 2}]]
  set spine_bottom [tcl::mathfunc::min {*}[lmap box $spine {lindex $box 1}]]
  set spine_top [tcl::mathfunc::max {*}[lmap box $spine {lindex $box 3}]]
  create_blockage -region [list [expr {$spine_east - $lane_corner}] [expr {$spine_bottom - $macro_halo - $lane_corner}] \
    $lane_west $spine_bottom]
  create_blockage -region [list [expr {$spine_east - $lane_corner}] $spine_top \
    $lane_west [expr {$spine_top + $macro_halo + $lane_corner}]]
}

# PLACEMENT FENCES
# A product's settings may fence groups of cells, each a box in um and a list
# of instance patterns. The fences hold for global placement alone, and later
# stages legalize and repair without them.
set snapshot [macro_instances $snap_macro]
set fences {}
if {[info exists placement_fences]} {
  set block [ord::get_db_block]
  foreach {fence_name box patterns} $placement_fences {
    set region [odb::dbRegion_create $block $fence_name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $fence_name]
    lappend fences $region $group
    set members 0
    set member_area 0.0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          $group addInst $inst
          incr members
          set master [$inst getMaster]
          set member_area [expr {$member_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
          break
        }
      }
    }
    if {$members == 0} {
      error "fence $fence_name holds no cell"
    }
    lassign $box x0 y0 x1 y1
    puts [format "fence %s: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" $fence_name $members \
      $member_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 [expr {100.0 * $member_area / (($x1 - $x0) * ($y1 - $y0))}]]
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
# CORE RESET TO THE FALLING-EDGE ENABLES
# With eight macros the wrappers' enable flops, which take the core reset at
# half a cycle, lie up to 1.3 mm from the die's centre on both sides of the
# spine, and repair's buffering of the whole reset net reached the north row
# by way of the lower band (3.3 mm, 25 buffers). Here the synchronizer and its
# bypass stand together east of the spine's lane at mid height, and those
# flops get a branch of their own: a trunk of buffers up and down past the
# spine's east end and a row of buffers along each leaf row, at a set pitch.
# The branch is held against later repair, so its timing rests on this plan.
if {[llength $snapshot] == 8} {
  set block [ord::get_db_block]
  set reset_pitch 250.0
  set reset_trunk_cell sg13g2_buf_16
  set reset_branch_cell sg13g2_buf_8

  proc inst_name {inst} {
    return [string map {\\ {}} [$inst getName]]
  }
  proc output_term {inst} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        return $term
      }
    }
    return NULL
  }

  # Synchronizer and the net it drives
  set sync_cells {}
  foreach inst [$block getInsts] {
    if {[string match u_rst_core.stage* [inst_name $inst]]} {
      lappend sync_cells $inst
    }
    if {[string match u_rst_core.stage2* [inst_name $inst]]} {
      set stage2 $inst
    }
  }
  set bypass {}
  foreach term [[[output_term $stage2] getNet] getITerms] {
    if {[string match sg13g2_mux2* [[[$term getInst] getMaster] getName]]} {
      lappend bypass [$term getInst]
    }
  }
  if {[llength $sync_cells] != 2 || [llength $bypass] != 1} {
    error "core reset synchronizer not found: [llength $sync_cells] stages, [llength $bypass] bypass muxes"
  }
  set bypass [lindex $bypass 0]
  set reset_net [[output_term $bypass] getNet]
  lappend sync_cells $bypass

  # Falling-edge leaves, found through synthesis's buffers and inverters with
  # their polarity, which must be the synchronizer's own.
  set leaves {}
  set front [list [list $reset_net 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
          lappend next [list [[output_term $inst] getNet] [expr {$inversions + ($kind eq "inv")}]]
        } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "RESET_B" && [string match {*$_DFF_N*} [inst_name $inst]]} {
          if {$inversions % 2} {
            error "[inst_name $inst] takes the core reset inverted"
          }
          lappend leaves $term
        }
      }
    }
    set front $next
  }

  if {[llength $leaves] == 0} {
    error "no falling-edge flop takes the core reset"
  }

  # Leaf groups by wrapper, each at the mean of its flops
  set groups [dict create]
  foreach term $leaves {
    set inst [$term getInst]
    set wrapper [regsub {\.macro_\w+\$.*$} [inst_name $inst] {}]
    lassign [$inst getLocation] x y
    dict lappend groups $wrapper [list $term [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # Root east of the lane at the spine's mid height
  set root_x [expr {$lane_west + $lane_width + 6.0}]
  set root_y [expr {([tcl::mathfunc::min {*}[lmap box $spine {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $spine {lindex $box 3}]]) / 2}]
  set offset 0.0
  foreach inst $sync_cells {
    $inst setLocation [ord::microns_to_dbu [expr {$root_x + $offset}]] [ord::microns_to_dbu $root_y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 12.0}]
  }

  set reset_buffers 0
  proc place_reset_buffer {master_name x y input_net} {
    global block reset_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] reset_branch_$reset_buffers]
    set net [odb::dbNet_create $block reset_branch_net_$reset_buffers]
    incr reset_buffers
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
  }

  # Buffers every pitch along a run from (x, y), first along y, then along x
  proc lay_run {net x y to_x to_y cell} {
    global reset_pitch
    set length [expr {abs($to_y - $y) + abs($to_x - $x)}]
    set count [expr {int(ceil($length / $reset_pitch))}]
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / $count}]
      if {$along <= abs($to_y - $y)} {
        set at_x $x
        set at_y [expr {$y + ($to_y > $y ? $along : -$along)}]
      } else {
        set at_y $to_y
        set rest [expr {$along - abs($to_y - $y)}]
        set at_x [expr {$x + ($to_x > $x ? $rest : -$rest)}]
      }
      set net [place_reset_buffer $cell $at_x $at_y $net]
    }
    return $net
  }

  # Trunk taps at each leaf row's height, a trunk a side of the root
  set root_net [place_reset_buffer $reset_trunk_cell [expr {$root_x + $offset}] $root_y $reset_net]
  set rows [dict create]
  dict for {wrapper members} $groups {
    set row_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    dict lappend rows [format %.0f [expr {round($row_y / $reset_pitch * 2)}]] $wrapper
  }
  foreach side {up down} {
    set net $root_net
    set y $root_y
    set row_keys [lsort -real [dict keys $rows]]
    if {$side eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    foreach key $row_keys {
      set wrappers [dict get $rows $key]
      set members [concat {*}[lmap wrapper $wrappers {dict get $groups $wrapper}]]
      set row_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      if {($side eq "up") != ($row_y > $root_y)} {
        continue
      }
      set net [lay_run $net $root_x $y $root_x $row_y $reset_trunk_cell]
      set y $row_y
      foreach wrapper $wrappers {
        set members [dict get $groups $wrapper]
        set leaf_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set leaf_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        set branch [lay_run $net $root_x $row_y $leaf_x $leaf_y $reset_branch_cell]
        if {$branch eq $net} {
          set branch [place_reset_buffer $reset_branch_cell $leaf_x $leaf_y $net]
        }
        foreach member $members {
          set term [lindex $member 0]
          set inst [$term getInst]
          set held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $term disconnect
          $term connect $branch
          $inst setDoNotTouch $held
        }
        puts [format "core reset: %s, %d flops at (%.0f, %.0f)" $wrapper [llength $members] $leaf_x $leaf_y]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match reset_branch_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  puts [format "core reset: synchronizer at (%.0f, %.0f), %d leaves in %d groups, %d buffers" \
    $root_x $root_y [llength $leaves] [dict size $groups] $reset_buffers]
}

estimate_parasitics -placement
report_slack 2_1_global_slack.rpt "global placement" -new
check_supplies

write_stage 2_1_global
