source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]

# LIMITS
set insertion_limit 2.7
set spread_limit 0.5
set lanes {
  I {clock clk_lane_i data lane_i_data* width 24}
  Q {clock clk_lane_q data lane_q_data* width 24}
}

# DESIGN
# One corner a session, because with several loaded a clock's latency can mix them.
set report_stage [flow_setting CAPTURE_REPORT_STAGE final]
set corner [flow_setting CAPTURE_REPORT_CORNER slow]
set report_file $results/reports/${report_stage}_lane_capture_$corner.rpt
file delete $report_file
read_corners $report_stage [list $corner]

# Only extracted parasitics count here, so a stage without its SPEF stops the
# report. They come before the constraints, whose port budgets follow the
# tree's arrivals with wires.
set spef $results/$report_stage.spef
if {![file exists $spef]} {
  error "no extracted parasitics for $report_stage: $spef is missing"
}
read_routed_parasitics $spef
load_tree_timing

# Drivers left without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  } else {
    error "unread line of the annotation report: $line"
  }
}

# CAPTURE PATHS
# Every lane data pin ends at one capture flop. Setup and hold slack of that
# path is the margin left to the window of 1.5 ns either side of the edge.
set failures {}
set lines {}
lappend lines [format "%-4s %-5s %5s %10s %8s %8s %8s %8s" lane corner flops insertion spread setup hold margin]
foreach lane [dict keys $lanes] {
  set clock [dict get $lanes $lane clock]
  set ports [get_ports -quiet [dict get $lanes $lane data]]
  if {[llength $ports] != [dict get $lanes $lane width]} {
    lappend failures "lane $lane has [llength $ports] data pins, not [dict get $lanes $lane width]"
    continue
  }

  set flops {}
  set drivers {}
  set worst {max 1e9 min 1e9}
  foreach delay {max min} {
    set paths [find_timing_paths -from $ports -path_delay $delay -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set flop [get_cells -of_objects $endpoint]
      dict set flops [get_full_name $flop] [get_pins -of_objects $flop -filter "name == CLK"]
      dict set worst $delay [expr {min([dict get $worst $delay], [get_property $path slack])}]
      foreach point [get_property $path points] {
        lappend drivers [get_full_name [get_property $point pin]]
      }
    }
  }
  if {[dict size $flops] != [llength $ports]} {
    lappend failures "lane $lane: [dict size $flops] capture flops timed for [llength $ports] data pins"
    continue
  }

  # Clock tree drivers of the capture flops, and the clock port
  foreach pin [dict values $flops] {
    set net [get_nets -of_objects $pin]
    foreach start [get_fanin -to $net -flat -startpoints_only] {
      lappend drivers [get_full_name $start]
    }
    foreach cell [get_fanin -to $net -flat -only_cells] {
      if {[get_full_name $cell] eq ""} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend drivers [get_full_name $output]
      }
    }
  }
  set bare {}
  foreach driver [lsort -unique $drivers] {
    if {[dict exists $unannotated $driver]} {
      lappend bare $driver
    }
  }
  if {$bare ne {}} {
    lappend failures "lane $lane: [llength $bare] drivers without extracted parasitics, such as [lrange $bare 0 2]"
  }

  set middles {}
  set lates {}
  dict for {name pin} $flops {
    lassign [clock_pin_latency $pin $clock $corner rise] middle late
    lappend middles $middle
    lappend lates $late
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set setup [dict get $worst max]
  set hold [dict get $worst min]
  set margin [expr {min($setup, $hold)}]
  lappend lines [format "%-4s %-5s %5d %10.3f %8.3f %8.3f %8.3f %8.3f" $lane $corner [dict size $flops] \
    $insertion $spread $setup $hold $margin]

  if {[pins_on_port_net [dict values $flops]] > 0} {
    lappend failures "lane $lane: no tree, capture flops hang on the clock pin's own net"
  }
  if {$insertion > $insertion_limit} {
    lappend failures [format "lane %s: insertion %.3f ns over %.1f ns" $lane $insertion $insertion_limit]
  }
  if {$spread > $spread_limit} {
    lappend failures [format "lane %s: spread %.3f ns over %.1f ns" $lane $spread $spread_limit]
  }
  if {$margin < 0.0} {
    lappend failures [format "lane %s: capture misses the window by %.3f ns" $lane [expr {-$margin}]]
  }
}

# REPORT
set report [open $report_file w]
puts $report "Lane capture at the $corner corner, written by scripts/lane_capture_report.tcl from the $report_stage layout"
puts $report "with extracted parasitics, in ns."
puts $report "Insertion is the latest late clock arrival at a capture flop, spread the range of arrivals"
puts $report "midway between early and late, setup and hold the worst slack from the data pins."
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [join $lines \n]
if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "lane capture misses its limits at the $corner corner"
}
