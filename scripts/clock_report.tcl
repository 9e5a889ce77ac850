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

proc is_block {pin} {
  return [[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]
}

# Register clock pins of a clock as {pin edge}, flops only.
proc clock_sinks {clock} {
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {![is_block $pin]} {
        lappend sinks [list $pin $edge]
      }
    }
  }
  return $sinks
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

# TREES
set failures {}
set sink_clocks {}
set lines {}
lappend lines [format "%-11s %-5s %6s %9s %9s %9s %9s %8s" clock corner flops min mean max insertion skew]
foreach clock [lsort [dict keys $clock_limits]] {
  set sinks [clock_sinks $clock]
  if {$sinks eq {}} {
    lappend failures "$clock has no registers"
    continue
  }
  foreach sink $sinks {
    dict set sink_clocks [get_full_name [lindex $sink 0]] $clock
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set middles {}
    set lates {}
    foreach sink $sinks {
      lassign [clock_pin_latency [lindex $sink 0] $clock $corner [lindex $sink 1]] middle late
      lappend middles $middle
      lappend lates $late
    }
    lassign [summary $middles] low mean high
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {$high - $low}]
    lappend lines [format "%-11s %-5s %6d %9.3f %9.3f %9.3f %9.3f %8.3f" $clock $corner [llength $sinks] $low $mean $high $insertion $skew]
    if {[pins_on_port_net [lmap sink $sinks {lindex $sink 0}]] > 0} {
      lappend failures "$clock at $corner: no tree, registers hang on the clock pin's own net"
    }
    set limits [dict get $clock_limits $clock]
    if {[dict exists $limits insertion] && $insertion > [dict get $limits insertion]} {
      lappend failures [format "%s at %s: insertion %.3f ns over %.1f ns" $clock $corner $insertion [dict get $limits insertion]]
    }
    if {[dict exists $limits skew] && $skew > [dict get $limits skew]} {
      lappend failures [format "%s at %s: skew %.3f ns over %.1f ns" $clock $corner $skew [dict get $limits skew]]
    }
  }
}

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
puts $report "Latency in ns at register clock pins, midway between early and late arrival; insertion is the latest late arrival."
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [join $lines \n]
if {$failures ne {}} {
  error "clock trees miss their limits: [join $failures {; }]"
}
