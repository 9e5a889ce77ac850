source [file join [file dirname [info script]] .. flow 3_0_settings.tcl]
read_corners start
load_tree_timing
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
source $results/cone.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $results/reports/1_patch.rpt w]

proc eco_name {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.(.*)$} $name -> unit rest]} {
    return "$unit.eco1[string trimleft $rest _]"
  }
  return "eco1[string trimleft $name _]"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FILL
# Every fill cell is taken out and written down, and put back after placement
# wherever no new cell or diode stands, under its own name and in its own place.
set fill_records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts $report "fill cells in the release layout: [llength $fill_records]"

# LOCKED START
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# NEW REGISTERS
# A new register is the scan twin of the synthesized flop, on the clock,
# reset and scan enable nets of the sticky flop beside it in the register block.
set neighbour [find_inst {u_regs.fifo_err$_DFF_PN0_}]
set new_insts {}
set roots {}
set old_roots {}
foreach entry $cone_roots {
  lassign $entry name root_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lassign [dict get $new_registers $name] synthesized q_name
    set master [$db findMaster [dict get $scan_twins $synthesized]]
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {CLK RESET_B SCE} {
      [$inst findITerm $pin] connect [pin_net $neighbour $pin]
    }
    set q_net [odb::dbNet_create $block $q_name]
    [$inst findITerm Q] connect $q_net
    lappend new_insts $inst
    set new_register $inst
    puts $report "new register $name ([$master getName]) on clock net [[pin_net $neighbour CLK] getName]"
  } else {
    set old_d [[$inst findITerm D] getNet]
    lappend old_roots $old_d
    [$inst findITerm D] disconnect
    puts $report "register $name: data pin taken off [$old_d getName]"
  }
  lappend roots $inst $root_net
}

# CONE CELLS
set cone_nets {}
foreach entry $cone_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {![dict exists $cone_nets $net_name]} {
      set start {}
      foreach candidate $cone_starts {
        if {[lindex $candidate 0] eq $net_name} {
          set start $candidate
        }
      }
      if {$start eq {}} {
        dict set cone_nets $net_name [odb::dbNet_create $block [eco_name $net_name]]
      } elseif {[lindex $start 1] eq "pin"} {
        dict set cone_nets $net_name [pin_net [find_inst [lindex $start 2]] [lindex $start 3]]
      } else {
        error "a cone starts at port [lindex $start 2], which this stage does not join"
      }
    }
    [$inst findITerm $pin] connect [dict get $cone_nets $net_name]
  }
}
foreach {inst root_net} $roots {
  [$inst findITerm D] connect [dict get $cone_nets $root_net]
}
puts $report "cone cells added: [llength $cone_cells]"

# DEAD LOGIC
# Gates of the old data cones that now drive nothing go, back to registers.
set removed {}
set pending $old_roots
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set inputs {}
    set outputs_loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$pin_net ne $net} {
          incr outputs_loaded
        }
      } else {
        lappend inputs $pin_net
      }
    }
    if {$outputs_loaded > 0} {
      continue
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts $report "logic cells removed: [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}

# SCAN LINK
# The new flop goes into its chain just ahead of the nearest scan flop on the
# same clock net, so every other link stays as stitched.
set clock_net [pin_net $new_register CLK]
lassign [center $neighbour] anchor_x anchor_y
set successor NULL
set best 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $new_register || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$successor eq "NULL" || $distance < $best} {
    set successor $inst
    set best $distance
  }
}
if {$successor eq "NULL"} {
  error "no scan flop on [$clock_net getName]"
}
set scan_net [pin_net $successor SCD]
[$successor findITerm SCD] disconnect
[$new_register findITerm SCD] connect $scan_net
[$successor findITerm SCD] connect [[$new_register findITerm Q] getNet]
puts $report "scan: [$new_register getName] stitched ahead of [$successor getName], taking [$scan_net getName]"

# PLACEMENT
# Each new cell starts at the mean of the cells it joins, the new register
# beside its neighbour, and legalization moves only new cells.
check_supplies
set anchors {}
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst} {
        lappend points $peer
      }
    }
  }
  dict set anchors $inst $points
}
foreach inst $new_insts {
  lassign [center $neighbour] x y
  $inst setLocation $x $y
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    set peers [dict get $anchors $inst]
    if {$inst eq $new_register} {
      lappend peers $neighbour $neighbour $neighbour $neighbour
    }
    foreach peer $peers {
      lassign [center $peer] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report [format "placed %-40s %-18s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_route -end_incremental

# STITCHING REPORT
# The released report with the chain that now holds the new flop one flop
# longer. The chain is found by following scan data pins, buffers and
# inverters from the new flop to its scan output port.
proc chain_port {inst} {
  set seen {}
  set pending [list [[$inst findITerm Q] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if {$pin eq "SCD"} {
        lappend pending [[$load findITerm Q] getNet]
      } elseif {$pin eq "A" && [regexp {_(buf|inv|dlygate)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  error "no scan output after [$inst getName]"
}

set chain [chain_port $new_register]
set released [open $::env(ECO_STITCH_REPORT)]
set stitching [open $results/reports/1_patch_stitch.rpt w]
foreach line [split [string trimright [read $released]] "\n"] {
  if {![regexp {^chain (\d+)  (\S+) +(\d+) flops, +(\d+) falling-edge, +(\d+) um of links, last (\S+)$} $line \
        -> index domain flops falling links last]} {
    error "unread line of the released stitching report: $line"
  }
  if {$index == $chain} {
    incr flops
    lassign [center $new_register] x y
    lassign [center $successor] next_x next_y
    set links [expr {$links + round([ord::dbu_to_microns [expr {abs($x - $next_x) + abs($y - $next_y)}]])}]
  }
  puts $stitching [format "chain %d  %-10s %5d flops, %4d falling-edge, %8.0f um of links, last %s" \
    $index $domain $flops $falling $links $last]
}
close $released
close $stitching
puts $report "scan: chain $chain is one flop longer"

# REPEATERS
# Slew and load on the new nets are mended with the flow's margins. Every
# start cell is held, so repair may only add buffers or size new cells.
estimate_parasitics -global_routing
set new_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set new_nets [$iterm getNet] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
puts $report "repeaters added by repair: [expr {[llength [$block getInsts]] - $before}]"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && $inst ni $new_insts} {
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [[$iterm getNet] getName]
      }
    }
    lassign [$inst getLocation] x y
    puts $report [format "repeater %-20s %-16s at %9.3f %9.3f driving %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $output_net]
  }
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# FILL BACK
# Sites now taken by a new cell, repeater or diode keep their fill out.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fill_removed {}
foreach record $fill_records {
  lassign $record name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $taken {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts $report "fill cells removed: [llength $fill_removed]"
set stream [open $results/reports/1_patch_fill_removed.txt w]
puts $stream [join [lsort $fill_removed] "\n"]
close $stream

# START STATUS BACK
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# ROUTING
detailed_route -output_drc $results/reports/1_patch_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
check_supplies
check_antennas -report_file $results/reports/1_patch_antenna.rpt
global_connect
puts $report "router violations: [router_violations $results/reports/1_patch_drc.rpt]"
close $report
write_stage 1_patch
