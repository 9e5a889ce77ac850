source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]

# DESIGN
# One stage database a session, at the typical corner. The cell Liberty is the
# platform's copy, the revision that sign-off reads, not the kit's newer one
# that the flow times with.
set stage [flow_setting FLOW_POWER_STAGE final]
set activity_file [flow_setting FLOW_POWER_ACTIVITY ""]
set activity_scope [flow_setting FLOW_POWER_SCOPE havel_trk_tb/dut]
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${snap_macro}_typ_1p20V_25C.lib \
  $sram_dir/lib/${phase_macro}_typ_1p20V_25C.lib]

set report_file $results/reports/flow_power_${stage}_session.rpt
set table_file $results/reports/flow_power_$stage.tsv
set pins_file $results/reports/flow_power_${stage}_pins.tsv
set netlist_file $results/reports/flow_power_$stage.v
foreach file [list $report_file $table_file $pins_file $netlist_file] {
  file delete $file
}

# Parasitics by how far the stage has come
if {[string match 3_* $stage]} {
  set parasitics placement
} elseif {[string match 4_* $stage]} {
  set parasitics guides
} else {
  set parasitics extracted
}
set inputs [list $results/$stage.odb $activity_file $sdc_file {*}$typ_libs]
if {$parasitics eq "guides"} {
  lappend inputs $results/$stage.guide
} elseif {$parasitics eq "extracted"} {
  lappend inputs $results/$stage.spef
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
    error "flow power of $stage: input [expr {$file eq {} ? {FLOW_POWER_ACTIVITY} : $file}] is missing or empty"
  }
}
set started [clock milliseconds]

# LAYOUT AND TIMING
read_corners $stage typ
set_routing_layers -signal $min_route_layer-$max_route_layer
if {$parasitics eq "placement"} {
  load_tree_timing
  estimate_parasitics -placement
} elseif {$parasitics eq "guides"} {
  read_guides $results/$stage.guide
  load_tree_timing
  estimate_parasitics -global_routing
} else {
  read_spef -corner typ $results/$stage.spef
  load_tree_timing
}

# Cells without a typical view
set block [ord::get_db_block]
set unlinked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL ENDCAP_TAPCELL}} continue
  if {[get_lib_cells -quiet -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] eq {}} {
    lappend unlinked [$master getName]
  }
}
if {$unlinked ne {}} {
  error "[llength $unlinked] instances have no typical Liberty cell, such as [lsort -unique $unlinked]"
}

# WORKLOAD ACTIVITY
# The simulator writes the activity of nets, not of cell pins, so each net's
# toggles and high time go to every pin on the net of that name. Nets that the
# layout added since synthesis (tree, repair and port buffers) have no entry,
# and their pins take the activity that the timer propagates.
proc read_net_activity {file scope} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration == 0} {
    error "no DURATION in $file"
  }
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $text -> multiplier unit]} {
    error "no TIMESCALE in $file"
  }
  set seconds [expr {$duration * $multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]

  set path {}
  set depth 0
  set instance_depth {}
  set nets {}
  set target [split $scope /]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path [string map {\\ {}} $name]
      lappend instance_depth $depth
    } elseif {$path eq $target && [regexp {^\((\S+)\s+(\(.*\))\)$} $line -> name fields]} {
      set counts {}
      foreach {-> key value} [regexp -all -inline {\((T0|T1|TX|TZ|TC|IG)\s+(\d+)\)} $fields] {
        dict set counts $key $value
      }
      if {![dict exists $counts T1] || ![dict exists $counts TC]} {
        error "net $name in $file has no T1 or TC"
      }
      set density [expr {[dict get $counts TC] / $seconds}]
      set duty [expr {double([dict get $counts T1]) / $duration}]
      dict set nets [string map {\\ {}} $name] [list $density $duty]
    }
    set bare [regsub -all {\\.} $line {}]
    incr depth [expr {[regexp -all {\(} $bare] - [regexp -all {\)} $bare]}]
    while {$instance_depth ne {} && $depth <= [lindex $instance_depth end]} {
      set path [lrange $path 0 end-1]
      set instance_depth [lrange $instance_depth 0 end-1]
    }
  }
  if {[dict size $nets] == 0} {
    error "no nets under scope $scope in $file"
  }
  return [list $seconds $nets]
}

lassign [read_net_activity $activity_file $activity_scope] workload_seconds net_activity

# The tree stage copies clock gates and inverters with the same inputs, each
# copy driving a net named after the original's with _copyN appended. Such a
# net carries the original's pulses, so it takes that net's activity too.
set copies {}
foreach net [[ord::get_db_block] getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[regexp {^(.*)_copy\d+$} $name -> original]} {
    dict lappend copies $original $name
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set matched_nets 0
set copied_nets 0
set missing_nets {}
set annotated_pins {}
set skipped_nets 0
dict for {name values} $net_activity {
  lassign $values density duty

  # Synthesis ties the scan outputs low and stitching drives them from the
  # chains' last flops, so their activity is left to the timer.
  if {[string match {scan_out\[*\]} $name]} {
    incr skipped_nets
    continue
  }

  # The final stage renames the net between a port's register and its port
  # buffer, which kept the port's name, after the same rule.
  set net [get_nets -quiet $name]
  if {[get_ports -quiet $name] ne {}} {
    lappend net {*}[get_nets -quiet "net_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  }
  if {$net eq {}} {
    lappend missing_nets $name
    continue
  }
  incr matched_nets
  if {$name in $clock_ports} continue
  if {[dict exists $copies $name]} {
    foreach copy [dict get $copies $name] {
      lappend net {*}[get_nets -quiet $copy]
      incr copied_nets
    }
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set density_ns [expr {$density * 1e-9}]
  if {$pins ne {}} {
    set_power_activity -pins $pins -density $density_ns -duty $duty
    foreach pin $pins {
      dict set annotated_pins [get_full_name $pin] $density
    }
  }
  if {$ports ne {}} {
    set_power_activity -input_ports $ports -density $density_ns -duty $duty
  }
}
if {$matched_nets == 0} {
  error "no net of $activity_file under $activity_scope is in the layout of $stage"
}

# PIN ACTIVITY
# Every pin of every cell by the origin of its activity. An annotated pin that
# the timer reads back with another density means its value was dropped, which
# stops the report, as does any pin left without an activity. Pins on clock
# nets read back as the clock's own, which is the same density.
set origins {}
set unknown {}
set dropped {}
set propagated_cells {}
set registers_without_activity {}
set pin_lines [list [join {pin density_per_s duty origin} \t]]
foreach pin [get_pins -quiet -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} continue
  lassign [get_property $pin activity] density duty origin
  set name [get_full_name $pin]
  dict incr origins $origin
  if {$origin eq "unknown"} {
    lappend unknown $name
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set pin_name [string range $name [expr {[string last / $name] + 1}] end]
  if {$origin eq "propagated" && [get_property $pin direction] eq "output"} {
    dict set propagated_cells $instance 1
    if {$pin_name eq "Q" && ![string match spare_*_flop* $instance]} {
      lappend registers_without_activity $instance
    }
  }
  if {[dict exists $annotated_pins $name]} {
    set expected [dict get $annotated_pins $name]
    if {abs($density - $expected) > 1e-3 * $expected + 1.0} {
      lappend dropped "$name ($origin $density, set $expected)"
    }
  }
  lappend pin_lines [join [list $instance.$pin_name [format %.6g $density] [format %.6g $duty] $origin] \t]
}
if {$unknown ne {}} {
  error "[llength $unknown] pins have no activity, such as [lrange $unknown 0 4]"
}

# Every register of the netlist was simulated, so a register output without
# workload activity beyond a few that the layout rewired means that the
# activity file belongs to another netlist.
set registers [llength [get_cells -quiet -filter "is_sequential == 1" *]]
if {[llength $registers_without_activity] > 0.01 * $registers} {
  error "[llength $registers_without_activity] of $registers sequential cells have no workload activity at Q, such as [lrange $registers_without_activity 0 2]"
}
if {$dropped ne {}} {
  error "[llength $dropped] annotated pins read back another activity, such as [lrange $dropped 0 2]"
}
set pins_stream [open $pins_file w]
puts $pins_stream [join $pin_lines \n]
close $pins_stream

# INSTANCE POWER
# Columns as sign-off's instance table, in watts
set scene [sta::cmd_scene]
set totals {internal 0.0 switching 0.0 leakage 0.0}
set propagated_totals {internal 0.0 switching 0.0}
set table [open $table_file w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  foreach value [list $internal $switching $leakage] {
    if {![string is double -strict $value] || [string match -nocase *nan* $value]} {
      error "power of [get_full_name $cell] is not a number: $internal $switching $leakage"
    }
  }
  dict set totals internal [expr {[dict get $totals internal] + $internal}]
  dict set totals switching [expr {[dict get $totals switching] + $switching}]
  dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
  if {[dict exists $propagated_cells [get_full_name $cell]]} {
    dict set propagated_totals internal [expr {[dict get $propagated_totals internal] + $internal}]
    dict set propagated_totals switching [expr {[dict get $propagated_totals switching] + $switching}]
  }
  puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage $total] \t]
}
close $table
set total_mw [expr {([dict get $totals internal] + [dict get $totals switching] + [dict get $totals leakage]) * 1e3}]
if {$total_mw <= 0.0} {
  error "flow power of $stage sums to $total_mw mW"
}
write_verilog $netlist_file

# REPORT
set report [open $report_file w]
puts $report "Flow power of $stage at the typical corner ([file tail [lindex $typ_libs 0]], sign-off's revision)"
puts $report "parasitics: [dict get {placement {placement estimate} guides {global route guides of the stage} extracted {extracted nominal SPEF of the stage}} $parasitics]"
puts $report "activity: $activity_file, scope $activity_scope, [format %.1f [expr {$workload_seconds * 1e9}]] ns"
puts $report [format "power_mw %.3f  internal %.3f  switching %.3f  leakage %.4f" $total_mw \
  [expr {[dict get $totals internal] * 1e3}] [expr {[dict get $totals switching] * 1e3}] [expr {[dict get $totals leakage] * 1e3}]]
puts $report "nets of the activity file: [dict size $net_activity], found in the layout $matched_nets, scan outputs left to the timer $skipped_nets"
puts $report "  not found [llength $missing_nets][expr {$missing_nets eq {} ? {} : ", such as [lrange $missing_nets 0 2]"}]"
set pin_total 0
dict for {origin count} $origins {
  incr pin_total $count
}
puts $report "copies of clock gates and inverters that take their original's activity: $copied_nets"
puts $report "sequential cells without workload activity at Q, spares aside: [llength $registers_without_activity] of $registers"
puts $report "cell pins: $pin_total, by origin of activity:"
set labels {user {annotated from the workload} propagated {propagated by the timer} clock {clock, from its period} constant {tie cells and case analysis}}
foreach origin [lsort [dict keys $origins]] {
  set label [expr {[dict exists $labels $origin] ? [dict get $labels $origin] : ""}]
  puts $report [format "  %-12s %7d  %s" $origin [dict get $origins $origin] $label]
}
puts $report [format "cells with a propagated output: %d, internal %.3f mW, switching %.3f mW" [dict size $propagated_cells] \
  [expr {[dict get $propagated_totals internal] * 1e3}] [expr {[dict get $propagated_totals switching] * 1e3}]]
puts $report ""
puts $report "By the timer's groups:"
with_output_to_variable groups {report_power -scene $scene -digits 3}
puts $report $groups
puts $report "session [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
close $report
puts "wrote $table_file, [format %.3f $total_mw] mW"
