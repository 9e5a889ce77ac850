source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
source $outline_file

# TARGETS
set target_ratio 1.2
set target_keepout_fraction 0.25
set target_utilization 53.0
set utilization_tolerance 1.0
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set allowed_pin_layers {Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chain_count 8
set chain_domains {clk_core clk_core clk_core clk_core clk_core clk_lane_i clk_lane_q clk_host}
set pin_face_clearance 100.0          ;# cell rows needed in front of a macro's pin edge

set def_file [flow_setting FLOW_CHECK_DEF $results/2_place.def]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set eps 0.001
  return [expr {$ox0 <= $ix0 + $eps && $oy0 <= $iy0 + $eps && $ox1 >= $ix1 - $eps && $oy1 >= $iy1 - $eps}]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

# DIE AND RATIO
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set ratio [expr {$width / $height}]
result [expr {abs($ratio - $target_ratio) < 0.005}] die_ratio \
  [format "%.3f x %.3f um, width over height %.4f, target %.1f" $width $height $ratio $target_ratio]
result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] outline_frozen \
  [format "die %.3f x %.3f um, outline file %.3f x %.3f um" $width $height $die_width $die_height]
result [expr {abs($aspect_ratio - $target_ratio) < 1e-9 && abs($keepout_fraction - $target_keepout_fraction) < 1e-9}] \
  outline_settings "aspect ratio $aspect_ratio, keep-out fraction $keepout_fraction"

# KEEP-OUT
set side [expr {$target_keepout_fraction * $height}]
set keepout [list [expr {$die_x1 - $side}] [expr {$die_y1 - $side}] $die_x1 $die_y1]
result [expr {abs($keepout_side - $side) < 0.01}] keepout_size \
  [format "side %.3f um, a quarter of the height is %.3f um" $keepout_side $side]

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
    set placement_blocked 1
  }
}
result $placement_blocked keepout_placement_blockage "hard blockage over [format "%.3f %.3f %.3f %.3f" {*}$keepout]"

foreach layer $keepout_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [box_um $box] $keepout]} {
      set blocked 1
    }
  }
  result $blocked keepout_routing_blockage_$layer "obstruction over the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    incr rows_inside
  }
}
result [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows reach into it"

set wires_inside {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [box_um $wire] $keepout]} {
        lappend wires_inside [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [box_um [$wire getBBox]] $keepout]} {
    lappend wires_inside [$net getName]
  }
}
set wires_inside [lsort -unique $wires_inside]
result [expr {[llength $wires_inside] == 0}] keepout_wires "[llength $wires_inside] nets wired inside [lrange $wires_inside 0 4]"

# UTILIZATION AT THE FLOORPLAN
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set keepout_core_x [expr {max(0.0, $core_x1 - [lindex $keepout 0])}]
set keepout_core_y [expr {max(0.0, $core_y1 - [lindex $keepout 1])}]
set free_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_core_x * $keepout_core_y}]
set utilization [expr {100.0 * ($outline_cell_area + $macro_area) / $free_core}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f %% (cells %.0f um2 from synthesis, macros %.0f um2, core less keep-out %.0f um2), target %.0f +- %.0f" \
    $utilization $outline_cell_area $macro_area $free_core $target_utilization $utilization_tolerance]

# MACROS
set macro_boxes {}
foreach inst $macros {
  lappend macro_boxes [box_um [$inst getBBox]]
}
foreach inst $macros box $macro_boxes {
  set name [$inst getName]
  lassign $box x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001}]
  set fixed [expr {[$inst getPlacementStatus] eq "FIRM"}]
  set gridded [expr {[on_grid $x0 $site_width] && [on_grid $y0 $row_height]}]
  set clear 1
  foreach other $macro_boxes {
    if {$other ne $box && [overlaps $box $other]} {
      set clear 0
    }
  }
  if {[overlaps $box $keepout]} {
    set clear 0
  }

  # The pin edge is the long edge that holds the signal pins.
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pin_y [um [[$iterm getBBox] yMin]] [um [[$iterm getBBox] yMax]]
    }
  }
  set pin_low [tcl::mathfunc::min {*}$pin_y]
  set pin_high [tcl::mathfunc::max {*}$pin_y]
  if {abs($pin_low - $y0) < 1.0} {
    set face south
    set front [list $x0 [expr {$y0 - $pin_face_clearance}] $x1 $y0]
  } elseif {abs($pin_high - $y1) < 1.0} {
    set face north
    set front [list $x0 $y1 $x1 [expr {$y1 + $pin_face_clearance}]]
  } else {
    set face none
    set front $box
  }
  lassign $front fx0 fy0 fx1 fy1
  set open [expr {$face ne "none" && $fy0 >= $core_y0 - 0.001 && $fy1 <= $core_y1 + 0.001}]
  foreach other $macro_boxes {
    if {$other ne $box && [overlaps $front $other]} {
      set open 0
    }
  }
  set orient [$inst getOrient]
  result [expr {$inside && $fixed && $gridded && $clear}] macro_place_$name \
    [format "%s at %.3f %.3f, fixed %d, on the site and row grid %d, clear %d" $orient $x0 $y0 $fixed $gridded $clear]
  result [expr {$open && $orient in {R0 MX}}] macro_pins_face_cells_$name \
    "$orient, pins $face, [format %.0f $pin_face_clearance] um of core in front [expr {$open ? "free" : "blocked"}]"
}

# PIN SIDES
proc expected_side {name} {
  switch -glob -- $name {
    lane_i_* - lane_q_* - clk_lane_* - rst_lane_* {return east}
    clk_core - rst_core_n {return north}
    sts_* - cir_* - trk_* {return west}
    host_* - clk_host - rst_host_n - test_mode - scan_* {return south}
  }
  return unknown
}

set south_row_east $core_x0
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {abs($y0 - $core_y0) < 0.001} {
    set south_row_east [expr {max($south_row_east, $x1)}]
  }
}

set wrong_side {}
set wrong_layer {}
set lane_i_low $die_y1
set lane_q_high $die_y0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend wrong_layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side [expected_side $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  foreach bpin $bpins {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$layer ni $allowed_pin_layers} {
      lappend wrong_layer "$name on $layer"
    }
    set at unknown
    if {abs($x1 - $die_x1) < 0.001} {set at east}
    if {abs($x0 - $die_x0) < 0.001} {set at west}
    if {abs($y1 - $die_y1) < 0.001} {set at north}
    if {abs($y0 - $die_y0) < 0.001} {set at south}
    if {$at ne $side} {
      lappend wrong_side "$name on the $at edge, wanted $side"
    } elseif {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
      lappend wrong_side "$name in the keep-out"
    } elseif {$side eq "south" && $x0 < $south_row_east} {
      lappend wrong_side "$name below the south row"
    }
    if {[string match *lane_i* $name]} {
      set lane_i_low [expr {min($lane_i_low, $y0)}]
    }
    if {[string match *lane_q* $name]} {
      set lane_q_high [expr {max($lane_q_high, $y1)}]
    }
  }
}
result [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result [expr {$lane_i_low > $lane_q_high}] lane_order [format "lane I from %.2f um up, lane Q up to %.2f um" $lane_i_low $lane_q_high]
result [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 4]"

# ROUTING AND GRID LAYERS
set layer_order [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set routed_on {}
foreach layer [lrange $layer_order [lsearch $layer_order $min_route_layer] [lsearch $layer_order $max_route_layer]] {
  if {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"} {
    lappend routed_on $layer
  }
}
set settings_ok 1
foreach layer [concat $signal_layers $routed_on] {
  if {$layer ni $allowed_signal_layers} {
    set settings_ok 0
  }
}
result $settings_ok routing_layer_settings "signals on $routed_on, listed [join $signal_layers]"

set high_wires {}
set grid_wrong {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] ni $grid_layers} {
        if {[$net getSigType] in {POWER GROUND}} {
          lappend grid_wrong "[$net getName] on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed_signal_layers} {
          lappend high_wires [$net getName]
        }
      }
    }
  }
}
set grid_wrong [lsort -unique $grid_wrong]
result [expr {[llength $high_wires] == 0}] signal_wire_layers "[llength [lsort -unique $high_wires]] nets above Metal5"
result [expr {[llength $grid_wrong] == 0}] grid_layers "straps only on [join $grid_layers], [llength $grid_wrong] others [lrange $grid_wrong 0 4]"

# SCAN CHAINS
# A chain runs from scan_in[n] through SCD and Q pins, and buffers between them, to scan_out[n].
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc single_output {inst} {
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {[llength $outputs] == 1 && $inputs == 1} {
    return [lindex $outputs 0]
  }
  return NULL
}

# Scan loads of a net, looking through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {$pending ne {}} {
    set pending [lassign $pending current]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SCD"} {
          lappend found [list flop $inst]
        }
      } elseif {[$iterm isInputSignal]} {
        set output [single_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Clock root of a flop and the number of inversions on the way.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none 0]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list none 0]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *inv* $master]} {
      incr inversions
    }
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [list none 0]
    }
  }
  return [list none 0]
}

set chain_lengths {}
set chain_faults {}
set stitched_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set domain [lindex $chain_domains $chain]
  set loads [scan_loads [$port getNet]]
  set length 0
  set last_edge fall
  set last_flop ""
  set ended 0
  while {[llength $loads] == 1} {
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $next"
      }
      set ended 1
      break
    }
    incr length
    lassign [clock_root $next] root inversions
    if {$root ne $domain} {
      lappend chain_faults "chain $chain holds [$next getName] of $root"
    }
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    if {$edge eq "fall" && $last_edge eq "rise"} {
      lappend chain_faults "chain $chain has a falling-edge flop after a rising-edge one"
    }
    set last_edge $edge
    set last_flop [$next getName]
    set loads [scan_loads [[$next findITerm Q] getNet]]
    if {$length > 100000} {
      break
    }
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\] ([llength $loads] scan loads after $length flops)"
  } elseif {[regexp {stage1} $last_flop]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage $last_flop"
  }
  lappend chain_lengths $length
  incr stitched_flops $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$stitched_flops != $scan_flops} {
  lappend chain_faults "$stitched_flops of $scan_flops scan flops on chains"
}
result [expr {[llength $chain_faults] == 0}] scan_chains "lengths [join $chain_lengths], [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# VERDICT
puts "[expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures misses"}] on $def_file"
exit [expr {$failures == 0 ? 0 : 1}]
