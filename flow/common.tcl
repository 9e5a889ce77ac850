source [file join [file dirname [info script]] config.tcl]

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::results/$name.odb
}

# A constraint whose object query matches nothing stops the run.
proc load_timing {} {
  set ::sdc_misses {}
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
  read_sdc $::sdc_file
  foreach command $queries {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$::sdc_misses ne {}} {
    error "constraints that match nothing: $::sdc_misses"
  }

  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc check_constrained {} {
  if {![check_setup -no_clock -generated_clocks -loops]} {
    error "unclocked registers, loops or unlinked generated clocks"
  }

  # The functional mode cuts the scan inputs, so the scan data pin that a scan
  # input alone reaches has no constraint there. Any other such endpoint stops the run.
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set unconstrained {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq {}} {
        set endpoint [get_ports -quiet $name]
      }
      set sources [get_full_name [get_fanin -to $endpoint -startpoints_only]]
      set cut [expr {[string match */SCD $name] && $sources ne {}}]
      foreach source $sources {
        if {![string match {scan_in\[*\]} $source]} {
          set cut 0
        }
      }
      if {!$cut} {
        lappend unconstrained $name
      }
    } elseif {[regexp {unconstrained endpoints} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "unread line of the endpoint check: $line"
    }
  }
  if {$unconstrained ne {}} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
}

# New cells take their supplies from the stored global connections.
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc report_slack {file label {mode -append}} {
  set worst [sta::format_time [sta::worst_slack_cmd max] 3]
  set total [sta::format_time [sta::total_negative_slack_cmd max] 3]
  set report [open $::results/reports/$file [expr {$mode eq "-new" ? "w" : "a"}]]
  puts $report [format "%-20s WNS %9s ns  TNS %11s ns" $label $worst $total]
  close $report
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

set_thread_count $threads
