# LIMITS
set insertion_limit 2.7
set spread_limit 0.5
set lanes {
  I {clock clk_lane_i data lane_i_data*}
  Q {clock clk_lane_q data lane_q_data*}
}

# DESIGN
# Sourced by a stage, the loaded design is measured. Run alone, it loads the
# stage named by CAPTURE_REPORT_STAGE with both corners and its parasitics.
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]
  set report_stage $::env(CAPTURE_REPORT_STAGE)
  read_corners $report_stage
  load_tree_timing
  load_stage_parasitics $report_stage
}

# CAPTURE PATHS
# Every lane data pin ends at one capture flop. Setup and hold slack of that
# path is the margin left to the window of 1.5 ns either side of the edge.
set failures {}
set lines {}
lappend lines [format "%-4s %-5s %5s %10s %8s %8s %8s %8s" lane corner flops insertion spread setup hold margin]
foreach lane [dict keys $lanes] {
  set clock [dict get $lanes $lane clock]
  set ports [get_ports [dict get $lanes $lane data]]
  if {[llength $ports] == 0} {
    lappend failures "lane $lane has no data pins"
    continue
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set flops {}
    set worst {max 1e9 min 1e9}
    foreach delay {max min} {
      set paths [find_timing_paths -from $ports -path_delay $delay -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1]
      foreach path $paths {
        set endpoint [get_property $path endpoint]
        set flop [get_cells -of_objects $endpoint]
        dict set flops [get_full_name $flop] [get_pins -of_objects $flop -filter "name == CLK"]
        dict set worst $delay [expr {min([dict get $worst $delay], [get_property $path slack])}]
      }
    }
    if {[dict size $flops] != [llength $ports]} {
      lappend failures "lane $lane at $corner: [dict size $flops] capture flops timed for [llength $ports] data pins"
      continue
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
      lappend failures "lane $lane at $corner: no tree, capture flops hang on the clock pin's own net"
    }
    if {$insertion > $insertion_limit} {
      lappend failures [format "lane %s at %s: insertion %.3f ns over %.1f ns" $lane $corner $insertion $insertion_limit]
    }
    if {$spread > $spread_limit} {
      lappend failures [format "lane %s at %s: spread %.3f ns over %.1f ns" $lane $corner $spread $spread_limit]
    }
    if {$margin < 0.0} {
      lappend failures [format "lane %s at %s: capture misses the window by %.3f ns" $lane $corner [expr {-$margin}]]
    }
  }
}

# REPORT
if {![info exists report_stage]} {
  set report_stage lanes
}
set report [open $results/reports/${report_stage}_lane_capture.rpt w]
puts $report "Lane capture in ns: insertion is the latest late clock arrival at a capture flop, spread the range of"
puts $report "arrivals midway between early and late, setup and hold the worst slack from the data pins."
puts $report [join $lines \n]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
puts [join $lines \n]
if {$failures ne {}} {
  error "lane capture misses its limits: [join $failures {; }]"
}
