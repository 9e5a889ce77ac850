source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]

# VIEWS
# One mode and one corner a session, so that no view of another corner can
# enter the timing.
set mode [flow_setting READBACK_MODE func]
set corner [flow_setting READBACK_CORNER slow]
set checks [flow_setting READBACK_CHECKS {setup hold}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
  error "READBACK_CORNER is one of [dict keys $corner_names], not $corner"
}
foreach check $checks {
  if {$check ni {setup hold}} {
    error "READBACK_CHECKS holds setup or hold, not $check"
  }
}
set corner_name [dict get $corner_names $corner]
set view_dir $results/views
set netlist_file $results/final.v
set sdc_view $view_dir/${design}_${mode}_$corner_name.sdc
set spef_view $view_dir/${design}_$corner_name.spef
set output $results/reports/views_readback_${mode}_$corner.rpt
file delete $output
foreach file [list $netlist_file $sdc_view $spef_view] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# LIBRARIES
set typ_libs [list \
  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${snap_macro}_typ_1p20V_25C.lib \
  $sram_dir/lib/${phase_macro}_typ_1p20V_25C.lib]
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}

# NETLIST
# Linked from Liberty alone, as a chip's timing run takes the block.
read_verilog $netlist_file
if {![link_design -no_black_boxes $design]} {
  error "$netlist_file has cells that no Liberty file of the $corner corner holds"
}

# CONSTRAINTS
# A query of the written constraints that matches nothing stops the run,
# since the timer would only warn and drop that constraint.
set sdc_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach command $queries {
  rename ::$command ::strict_$command
  proc ::$command {args} [format {
    set found [::strict_%1$s {*}$args]
    if {$found eq {} && "-quiet" ni $args} {
      lappend ::sdc_misses "%1$s $args"
    }
    return $found
  } $command]
}
read_sdc $sdc_view
foreach command $queries {
  rename ::$command {}
  rename ::strict_$command ::$command
}
if {$sdc_misses ne {}} {
  error "[llength $sdc_misses] queries of $sdc_view match nothing, such as [lrange $sdc_misses 0 2]"
}
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the constraints, since a port load set after the parasitics is
# timed wrongly until they are read again. A cell output may lack parasitics
# only where it drives no net or a net without loads.
read_spef -corner $corner $spef_view
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq {}} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {{} NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter {direction == input}] \
      [get_ports -quiet -of_objects $net -filter {direction == output}]]
    if {$loads ne {}} {
      lappend bare $name
    }
  } else {
    error "unread line of the annotation report: $line"
  }
}
if {$bare ne {}} {
  error "[llength $bare] drivers with loads have no parasitics in $spef_view, such as [lrange $bare 0 4]"
}

# SLACK
# The final stage counts recovery in setup and removal in hold, so the timer
# must check them here too.
if {!$::sta_recovery_removal_checks_enabled} {
  error "recovery and removal checks are off"
}
set stream [open $output.part w]
puts $stream [join [list run $mode $corner $corner_name] \t]
puts $stream [join [list netlist [file normalize $netlist_file]] \t]
puts $stream [join [list constraints [file normalize $sdc_view]] \t]
puts $stream [join [list parasitics [file normalize $spef_view]] \t]
foreach check $checks {
  set slack [worst_slack [dict get {setup -max hold -min} $check]]
  if {abs($slack) > 1e6} {
    error "$mode $check at $corner: no timed path"
  }
  puts $stream [join [list $check [format %.6f $slack]] \t]
}
close $stream
file rename -force $output.part $output
puts "wrote $output"
