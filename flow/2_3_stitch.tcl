source [file join [file dirname [info script]] common.tcl]
read_stage 2_2_spares

set block [ord::get_db_block]

# CLOCK DOMAIN AND EDGE OF EACH SCAN FLOP
# The clock pin is followed back through buffers, inverters and clock gates to a port.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    if {[string match *inv* [[$cell getMaster] getName]]} {
      incr inversions
    }
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      error "clock of [$inst getName] passes [$cell getName], which is no buffer, inverter or gate"
    }
  }
}

foreach domain {clk_core clk_lane_i clk_lane_q clk_host} {
  foreach edge {fall rise} {
    set flops($domain,$edge) {}
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_source $inst] domain edge
  if {![info exists flops($domain,$edge)]} {
    error "[$inst getName] is clocked from $domain"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain,$edge) [list $inst $x $y]
  set edge_of($inst) $edge
}

# ORDER BY LOCATION
# Flops are taken in bands of rows, west to east and back, so each link is short.
set band_height [ord::microns_to_dbu 40.0]

proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {$y / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so the second sort keeps the order along each band
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# CHAINS
# Falling-edge flops lead each chain, so no lockup latch is needed.
set core_chains 5
set chains {}
foreach fall [split_even [serpentine $flops(clk_core,fall)] $core_chains] \
        rise [split_even [serpentine $flops(clk_core,rise)] $core_chains] {
  lappend chains [concat $fall $rise]
}
foreach domain {clk_lane_i clk_lane_q clk_host} {
  lappend chains [concat [serpentine $flops($domain,fall)] [serpentine $flops($domain,rise)]]
}

# A chain never ends on the first stage of a synchronizer, whose output is not safe to observe.
proc first_stage {inst} {
  return [regexp {stage1} [$inst getName]]
}

set ordered {}
foreach chain $chains {
  set keep [llength $chain]
  while {$keep > 0 && [first_stage [lindex $chain $keep-1]]} {
    incr keep -1
  }
  if {$keep > 0 && $keep < [llength $chain]} {
    set moved [lindex $chain $keep-1]
    set chain [concat [lreplace $chain $keep-1 $keep-1] [list $moved]]
  }
  lappend ordered $chain
}
set chains $ordered

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

set ties {}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst]
  }

  # The port keeps its output buffer, which now takes the end of the chain.
  set port_net [$scan_out getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set port_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$port_buffer ne "NULL" && [$port_buffer findITerm A] ne "NULL"} {
    set input [$port_buffer findITerm A]
    lappend ties [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$port_buffer ne "NULL"} {
      lappend ties $port_net
    }
    $scan_out disconnect
    $scan_out connect $net
  }
  incr index
}

# Tie cells that drove the unstitched outputs go once nothing else reads them.
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match *tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# REPORT
set report [open $results/reports/2_3_stitch.rpt w]
set index 0
foreach chain $chains {
  set falling 0
  set length 0.0
  set previous ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  foreach inst $chain {
    if {$edge_of($inst) eq "fall"} {
      incr falling
    }
  }
  puts $report [format "chain %d  %-10s %5d flops, %4d falling-edge, %8.0f um of links, last %s" $index \
    [lindex [clock_source [lindex $chain 0]] 0] [llength $chain] $falling \
    [ord::dbu_to_microns [expr {round($length)}]] [[lindex $chain end] getName]]
  incr index
}
close $report

write_stage 2_3_stitch
