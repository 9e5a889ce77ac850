# LIMITS
set clock_limits {
  clk_core   {insertion 2.7 skew 0.6}
  clk_lane_i {insertion 2.7 skew 0.5}
  clk_lane_q {insertion 2.7 skew 0.5}
  clk_host   {}
}

# DESIGN
# Sourced by a stage, the loaded design is measured. Run alone, it loads the
# stage named by CLOCK_REPORT_STAGE with both corners and its parasitics.
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]
  set report_stage $::env(CLOCK_REPORT_STAGE)
  read_corners $report_stage
  load_tree_timing
  load_stage_parasitics $report_stage
}

# LEAVES
# Every clock pin that a clock's tree reaches, walked from its source port
# through buffers, inverters and clock gates, as {pin kind edge}. The edge is
# that of the clock which makes the pin rise. A clock gate's own clock pin is a
# leaf, and the walk goes on behind the gate.
proc clock_leaves {clock registers} {
  upvar failures failures
  set block [ord::get_db_block]
  set nets {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet] rise
  }
  set visited {}
  set leaves {}
  while {$nets ne {}} {
    set nets [lassign $nets net edge]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        lappend leaves [list $pin macro $edge]
        continue
      } elseif {[dict exists $registers $pin]} {
        lappend leaves [list $pin flop $edge]
        continue
      }
      set lib_cell [get_lib_cells -of_objects [get_cells $name]]
      set next $edge
      if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
        lappend leaves [list $pin gate $edge]
      } elseif {[get_property $lib_cell is_inverter]} {
        set next [expr {$edge eq "rise" ? "fall" : "rise"}]
      } elseif {![get_property $lib_cell is_buffer]} {
        lappend failures "$clock reaches $pin, which is no register, macro, buffer, inverter or clock gate"
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet] $next
      }
    }
  }
  return $leaves
}

# Loads of a net, seen through buffers that repair put in.
proc loads_through_buffers {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
      lappend loads {*}[loads_through_buffers [[$inst getFirstOutput] getNet]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Register clock pins of all clocks, flops only
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    dict set registers [get_full_name $pin] 1
  }
}

# TREES
# Skew is the spread over flops and macros. Clock gates run ahead of their own
# registers by the gate and its subtree, so their pins count towards insertion
# but are shown apart, with how far they lead the mean.
set failures {}
set sink_clocks {}
set lines {}
set ends {}
set gate_lines {}
lappend lines [format "%-11s %-5s %6s %6s %6s %9s %9s %9s %9s %8s" clock corner flops macros gates min mean max insertion skew]
lappend ends [format "%-11s %-5s %-58s %7s   %-58s %7s" clock corner "earliest leaf" ns "latest leaf" ns]
lappend gate_lines [format "%-11s %-5s %6s %9s %9s %9s" clock corner gates earliest latest lead]
foreach clock [lsort [dict keys $clock_limits]] {
  set leaves [clock_leaves $clock $registers]
  set counts {flop 0 macro 0 gate 0}
  foreach leaf $leaves {
    dict incr counts [lindex $leaf 1]
    if {[lindex $leaf 1] ne "gate"} {
      dict set sink_clocks [lindex $leaf 0] $clock
    }
  }
  if {[dict get $counts flop] == 0} {
    lappend failures "$clock has no registers"
    continue
  }

  # The walk must find exactly the flops that the timer gives the clock, on the same edge.
  foreach edge {rise fall} {
    set walked [lsort [lmap leaf $leaves {
      if {[lindex $leaf 1] ne "flop" || [lindex $leaf 2] ne $edge} continue
      lindex $leaf 0
    }]]
    set timed [lsort [lmap pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {![dict exists $registers [get_full_name $pin]]} continue
      get_full_name $pin
    }]]
    if {$walked ne $timed} {
      lappend failures "$clock: the tree reaches [llength $walked] flops on its $edge edge, the timer gives [llength $timed]"
    }
  }

  foreach scene [sta::scenes] {
    set corner [$scene name]
    set latencies {}
    set gate_latencies {}
    set lates {}
    foreach leaf $leaves {
      lassign $leaf pin kind edge
      lassign [clock_pin_latency [get_pins $pin] $clock $corner $edge] middle late
      lappend lates $late
      if {$kind eq "gate"} {
        lappend gate_latencies [list $pin $middle]
      } else {
        lappend latencies [list $pin $middle]
      }
    }
    set sorted [lsort -real -index 1 $latencies]
    lassign [summary [lmap item $latencies {lindex $item 1}]] low mean high
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {$high - $low}]
    lappend lines [format "%-11s %-5s %6d %6d %6d %9.3f %9.3f %9.3f %9.3f %8.3f" $clock $corner \
      [dict get $counts flop] [dict get $counts macro] [dict get $counts gate] $low $mean $high $insertion $skew]
    lappend ends [format "%-11s %-5s %-58s %7.3f   %-58s %7.3f" $clock $corner {*}[lindex $sorted 0] {*}[lindex $sorted end]]
    if {$gate_latencies ne {}} {
      lassign [summary [lmap item $gate_latencies {lindex $item 1}]] gate_low gate_mean gate_high
      lappend gate_lines [format "%-11s %-5s %6d %9.3f %9.3f %9.3f" $clock $corner [llength $gate_latencies] \
        $gate_low $gate_high [expr {$mean - $gate_low}]]
    }

    if {[pins_on_port_net [get_pins [lmap leaf $leaves {lindex $leaf 0}]]] > 0} {
      lappend failures "$clock at $corner: no tree, clock pins hang on the clock port's own net"
    }
    set limits [dict get $clock_limits $clock]
    if {[dict exists $limits insertion] && $insertion > [dict get $limits insertion]} {
      lappend failures [format "%s at %s: insertion %.3f ns over %.1f ns" $clock $corner $insertion [dict get $limits insertion]]
    }
    if {[dict exists $limits skew] && $skew > [dict get $limits skew]} {
      lappend failures [format "%s at %s: skew %.3f ns over %.1f ns, from %s to %s" $clock $corner $skew \
        [dict get $limits skew] [lindex $sorted 0 0] [lindex $sorted end 0]]
    }
  }
}
lappend lines "" {*}$ends "" {*}$gate_lines

# SRAM CLOCK PINS
# Each macro's clock pin against the flops that capture its read data.
lappend lines ""
lappend lines [format "%-44s %-5s %9s %9s %9s" macro corner clock_pin capture offset]
foreach inst [lsort -command compare_instance_names [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]] {
  set name [string map {\\ {}} [$inst getName]]
  set clock_pin {}
  set capture_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      set clock_pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [loads_through_buffers $net] {
        set capture "[string map {\\ {}} [[$load getInst] getName]]/CLK"
        if {[dict exists $sink_clocks $capture]} {
          lappend capture_pins [get_pins $capture]
        }
      }
    }
  }
  if {$clock_pin eq {} || $capture_pins eq {}} {
    lappend failures "$name: clock pin or read capture flops not found"
    continue
  }
  set clock [dict get $sink_clocks [get_full_name [lindex $capture_pins 0]]]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set macro_latency [lindex [clock_pin_latency $clock_pin $clock $corner rise] 0]
    set capture_latency [lindex [summary [lmap pin $capture_pins {lindex [clock_pin_latency $pin $clock $corner rise] 0}]] 1]
    lappend lines [format "%-44s %-5s %9.3f %9.3f %9.3f" $name $corner $macro_latency $capture_latency \
      [expr {$capture_latency - $macro_latency}]]
  }
}

# REPORT
if {![info exists report_stage]} {
  set report_stage clocks
}
set report [open $results/reports/${report_stage}_clocks.rpt w]
puts $report "Latency in ns at the clock pins of flops, macros and clock gates, midway between early and late arrival.\nInsertion is the latest late arrival at any of them, skew the spread over flops and macros."
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [join $lines \n]
if {$failures ne {}} {
  error "clock trees miss their limits: [join $failures {; }]"
}
