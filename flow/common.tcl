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

proc load_timing {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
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
